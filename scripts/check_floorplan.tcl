set level $::env(LEVEL)
source flow/settings_$level.tcl
foreach lef [split $::env(CHECK_LEFS)] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set failures 0
set report [open $::env(CHECK_REPORT) w]

proc check {name ok detail} {
  puts $::report [format "%-4s %-28s %s" [expr {$ok ? "ok" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr ::failures
  }
}
proc um {value} {
  return [expr {$value / double($::micron)}]
}

# Spares that a metal fix uses are listed with it; their pins are the fix's.
set fix_cells [dict create]
if {[info exists ::env(CHECK_SPARES_USED)] && $::env(CHECK_SPARES_USED) ne ""} {
  set list [open $::env(CHECK_SPARES_USED) r]
  gets $list
  while {[gets $list line] >= 0} {
    dict set fix_cells [lindex [split $line ,] 0] 1
  }
  close $list
  if {[dict size $fix_cells] == 0} {
    check "spare use list" 0 "$::env(CHECK_SPARES_USED) lists no spare"
  }
}
set die [$block getDieArea]
set core [$block getCoreArea]
set macros {}
set cells {}
set taps {}
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } elseif {$type eq "CORE_WELLTAP"} {
    lappend taps $inst
  } elseif {$type eq "CORE_SPACER"} {
    continue
  } else {
    lappend cells $inst
  }
}
set by_name [dict create]
foreach macro $macros {
  dict set by_name [$macro getName] $macro
}
set macros [lmap name [lsort -dictionary [dict keys $by_name]] {dict get $by_name $name}]

# utilization
set cell_area 0.0
foreach inst [concat $cells $taps] {
  set box [$inst getBBox]
  set cell_area [expr {$cell_area + [um [$box getDX]] * [um [$box getDY]]}]
}
set macro_area 0.0
foreach inst $macros {
  set box [$inst getBBox]
  set macro_area [expr {$macro_area + [um [$box getDX]] * [um [$box getDY]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
if {$level eq "eq_band"} {
  check utilization [expr {$utilization >= 0.60 && $utilization <= 0.75}] \
    [format "%.1f%% (cells, taps and SRAMs over the core; 63%% at the floorplan, 75%% at most placed)" [expr {100 * $utilization}]]
} else {
  check utilization [expr {$utilization <= 0.95}] [format "%.1f%% with the partitions" [expr {100 * $utilization}]]
}

# keep-outs around macros
set crowded 0
foreach macro $macros {
  set box [$macro getBBox]
  set left [expr {[$box xMin] - int($row_halo_x * $micron)}]
  set right [expr {[$box xMax] + int($row_halo_x * $micron)}]
  set bottom [expr {[$box yMin] - int($row_halo_y * $micron)}]
  set top [expr {[$box yMax] + int($row_halo_y * $micron)}]
  foreach inst $cells {
    set cell [$inst getBBox]
    if {[$cell xMax] > $left && [$cell xMin] < $right && [$cell yMax] > $bottom && [$cell yMin] < $top} {
      incr crowded
    }
  }
}
check keep-outs [expr {$crowded == 0}] "$crowded cells inside a macro's halo ($row_halo_x x $row_halo_y um)"

# pin sides by prefix
proc pin_side {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set die [[ord::get_db_block] getDieArea]
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  return inside
}
proc pin_x {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}
set misplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set side [pin_side $bterm]
  set want ""
  set span {}
  if {$level eq "eq_band"} {
    foreach pattern $pins_north {
      if {[string match $pattern $name]} { set want north }
    }
    foreach pattern $pins_south {
      if {[string match $pattern $name]} { set want south }
    }
  } else {
    foreach pattern $pins_west {
      if {[string match $pattern $name]} { set want west }
    }
    if {[regexp {^(smp|llr)_b([0-9])_} $name -> kind band]} {
      set want [expr {$kind eq "smp" ? "north" : "south"}]
      set partition [[$block findInst u_band$band] getBBox]
      set span [list [$partition xMin] [$partition xMax]]
    }
  }
  if {$side ne $want || ($span ne {} && ([pin_x $bterm] < [lindex $span 0] || [pin_x $bterm] > [lindex $span 1]))} {
    lappend misplaced "$name ($side, want [expr {$want eq {} ? {none} : $want}])"
  }
}
check "pin sides" [expr {[llength $misplaced] == 0}] \
  "[llength $misplaced] misplaced [lrange $misplaced 0 4]"

# macro orientation and position
if {$level eq "eq_band"} {
  set sram_ok [expr {[llength $macros] == 2}]
  set detail "[llength $macros] SRAMs"
  set tolerance [expr {int(0.05 * $micron)}]
  foreach macro $macros {
    set box [$macro getBBox]
    set west_pins 1
    foreach mterm [[$macro getMaster] getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        foreach mpin [$mterm getMPins] {
          foreach shape [$mpin getGeometry] {
            if {[$shape xMin] != 0} { set west_pins 0 }
          }
        }
      }
    }
    set flush_east [expr {abs([$box xMax] - [$core xMax]) <= $tolerance}]
    set flush_edge [expr {abs([$box yMax] - [$core yMax]) <= $tolerance || abs([$box yMin] - [$core yMin]) <= $tolerance}]
    set facing [expr {[$macro getOrient] eq "R0" && $west_pins}]
    if {!($flush_east && $flush_edge && $facing)} {
      set sram_ok 0
    }
    append detail ", [$macro getName] [$macro getOrient] at ([format %.3f [um [$box xMin]]] [format %.3f [um [$box yMin]]])"
  }
  set first [[lindex $macros 0] getBBox]
  set second [[lindex $macros 1] getBBox]
  if {[$first xMin] != [$second xMin]} {
    set sram_ok 0
  }
  check "SRAMs stacked, east edge" $sram_ok "$detail; pins face west, flush with the core"
} else {
  set row_ok 1
  set detail ""
  set previous ""
  foreach macro $macros {
    set box [$macro getBBox]
    if {[$macro getOrient] ne "R0"} { set row_ok 0 }
    if {$previous ne ""} {
      set gap [um [expr {[$box xMin] - [$previous xMax]}]]
      if {abs($gap - $partition_gap) > 0.01 || [$box yMin] != [$previous yMin]} { set row_ok 0 }
      append detail [format " %.3f" $gap]
    }
    set previous $box
  }
  check "partition row" $row_ok "[llength $macros] copies in R0, gaps$detail um"
  set west [um [[[lindex $macros 0] getBBox] xMin]]
  check "west block" [expr {$west >= 45.0 && $west <= 50.0}] [format "%.3f um" $west]
  set channel [um [expr {[[[lindex $macros 0] getBBox] yMin] - [$die yMin]}]]
  set tracks [expr {int($channel / 0.048) + int($channel / 0.064)}]
  # a plain channel of at most 10 um, with room for the spine's tracks
  check "channel width" [expr {$channel <= 10.0 && $tracks >= 360}] [format "%.3f um, %d tracks on M4 and M6" $channel $tracks]
  set ratio [expr {double([$die dx]) / [$die dy]}]
  check "strip" [expr {$ratio >= 5.5 && $ratio <= 6.5}] [format "%.2f : 1" $ratio]
}

# routing layers
set limits [read [open signoff/$level.limits.toml]]
regexp {top_layer\s*=\s*"(M[0-9])"} $limits -> top_layer
regexp {top_supply_layer\s*=\s*"(M[0-9])"} $limits -> top_supply_layer
set signal_top [lindex [split $signal_layers -] 1]
set high_pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set limit [expr {[$bterm getSigType] in {POWER GROUND} ? $top_supply_layer : $top_layer}]
      if {[string range $layer 1 end] > [string range $limit 1 end]} {
        lappend high_pins "[$bterm getName] $layer"
      }
    }
  }
}
set high_supply 0
foreach net [$block getNets] {
  if {![$net isSpecial]} { continue }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [string match M* [$layer getName]] && [string range [$layer getName] 1 end] > [string range $top_supply_layer 1 end]} {
        incr high_supply
      }
    }
  }
}
check "routing layers" [expr {$signal_top eq $top_layer && [llength $high_pins] == 0 && $high_supply == 0}] \
  "signal $signal_layers against $top_layer, supply to $top_supply_layer, [llength [lsort -unique $high_pins]] pins and $high_supply supply shapes above"

# taps
set taps_by_row [dict create]
foreach tap $taps {
  set box [$tap getBBox]
  dict lappend taps_by_row [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
}
set far 0
set reach [expr {$tap_reach * $micron}]
foreach inst $cells {
  set box [$inst getBBox]
  set center [expr {([$box xMin] + [$box xMax]) / 2}]
  set nearest 1e12
  if {[dict exists $taps_by_row [$box yMin]]} {
    foreach x [dict get $taps_by_row [$box yMin]] {
      set nearest [expr {min($nearest, abs($x - $center))}]
    }
  }
  if {$nearest > $reach} {
    incr far
  }
}
check "tap distance" [expr {$far == 0}] "$far cells farther than $tap_reach um from a tap in their row"

# scan
set plain {}
set scan_flops 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match spare_* [$inst getName]] && ![dict exists $fix_cells [$inst getName]]} {
    continue
  }
  if {[string match SDF* $master]} {
    incr scan_flops
  } elseif {[regexp {^DFF[HL]Q} $master]} {
    set kept 0
    foreach pattern $scan_exclude {
      if {[string match $pattern [$inst getName]]} { set kept 1 }
    }
    if {!$kept} { lappend plain [$inst getName] }
  }
}
check "scan flops" [expr {[llength $plain] == 0 && $scan_flops > 0}] \
  "$scan_flops scan flops, [llength $plain] plain flops outside the kept list [lrange $plain 0 2]"

# Walk from the scan enable pin through buffers and inverters only; every
# scan flop's SE must be reached so, never through a register.
set reached 0
set frontier [list [[$block findBTerm $scan_enable_port] getNet]]
set buffers 0
set direct [llength [[lindex $frontier 0] getITerms]]
while {[llength $frontier] > 0} {
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SE"} {
        incr reached
      } elseif {[regexp {^(BUF|INV|HB|CKINV|CKBUF)} $master]} {
        incr buffers
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
  }
  set frontier $next
}
check "scan enable tree" [expr {$reached == $scan_flops && $buffers > 0 && $direct <= 32}] \
  "$reached of $scan_flops SE pins through $buffers buffers, $direct loads on the pin net"

# spare groups against the plan in flow/settings_*.tcl
set planned [dict create]
foreach {region patterns count} $spare_units {
  for {set index 0} {$index < $count} {incr index} {
    dict set planned spare_${region}_$index [list unit $patterns]
  }
}
if {[llength $spare_grid] == 2} {
  for {set index 0} {$index < [lindex $spare_grid 0] * [lindex $spare_grid 1]} {incr index} {
    dict set planned spare_grid_$index [list grid {}]
  }
}
if {$spare_between_macros} {
  set stacked [lsort -integer -index 0 [lmap macro $macros {list [[$macro getBBox] yMin] $macro}]]
  set index 0
  for {set at 1} {$at < [llength $stacked]} {incr at} {
    set below [[lindex $stacked $at-1 1] getBBox]
    set above [[lindex $stacked $at 1] getBBox]
    if {[$below xMin] == [$above xMin] && [$below yMax] < [$above yMin]} {
      dict set planned spare_between_$index [list between [list [$above xMin] [$below yMax] [$above xMax] [$above yMin]]]
      incr index
    }
  }
}
foreach macro $macros {
  for {set index 0} {$spare_channel > 0 && $index < $spare_channel} {incr index} {
    dict set planned spare_channel[string map {u_band {}} [$macro getName]]_$index [list channel $macro]
  }
}
set group_cells [list tielo $spare_tie]
foreach {kind master count} $spare_group {
  for {set index 0} {$index < $count} {incr index} {
    lappend group_cells $kind$index $master
  }
}

set fix_open {}
set fix_found 0

set spares [dict create]
foreach inst $cells {
  if {[string match spare_* [$inst getName]]} {
    dict set spares [$inst getName] $inst
  }
}
set missing {}
set wrong {}
set loose {}
set untied {}
set used {}
set clockless {}
set astray {}
set found 0
set group_centers {}
set region_counts [dict create]
dict for {group plan} $planned {
  set region [regsub {_[0-9]+$} [string range $group 6 end] {}]
  set tie_net ""
  set tie [$block findInst ${group}_tielo]
  if {$tie ne "NULL"} {
    set tie_net [[$tie findITerm L] getNet]
  }
  foreach {kind master} $group_cells {
    set name ${group}_$kind
    if {![dict exists $spares $name]} {
      lappend missing $name
      continue
    }
    set inst [dict get $spares $name]
    dict unset spares $name
    incr found
    if {[[$inst getMaster] getName] ne $master} {
      lappend wrong "$name [[$inst getMaster] getName]"
      continue
    }
    dict incr region_counts "$region $master"
    if {[$inst getPlacementStatus] ni {FIXED LOCKED FIRM}} {
      lappend loose $name
    }
    if {[dict exists $fix_cells $name]} {
      incr fix_found
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
          lappend fix_open "$name/[[$iterm getMTerm] getName]"
        }
      }
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {$kind eq "tielo"} {
        foreach load [expr {$net eq "NULL" ? {} : [$net getITerms]}] {
          if {![string match ${group}_* [[$load getInst] getName]] && ![dict exists $fix_cells [[$load getInst] getName]]} {
            lappend used "$name/$pin"
          }
        }
      } elseif {$pin eq "CLK"} {
        set driver ""
        if {$net ne "NULL"} {
          foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver [[[$other getInst] getMaster] getName] }
          }
        }
        if {$net eq "NULL" || !([llength [$net getBTerms]] > 0 || $driver eq $clock_buffer)} {
          lappend clockless "$name/$pin"
        }
      } elseif {[$iterm isInputSignal]} {
        if {$net eq "NULL" || $tie_net eq "" || $tie_net eq "NULL" || [$net getId] != [$tie_net getId]} {
          lappend untied "$name/$pin"
        }
      } elseif {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend used "$name/$pin"
      }
    }
  }
  if {$tie eq "NULL"} {
    continue
  }

  # the group lies in its region
  set box [$tie getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  lappend group_centers [list $x $y]
  lassign $plan kind detail
  set inside 1
  switch $kind {
    unit {
      set x0 1e12; set y0 1e12; set x1 -1e12; set y1 -1e12
      foreach inst $cells {
        foreach pattern $detail {
          if {[string match $pattern [$inst getName]] && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
            set cell [$inst getBBox]
            set x0 [expr {min($x0, [$cell xMin])}]
            set y0 [expr {min($y0, [$cell yMin])}]
            set x1 [expr {max($x1, [$cell xMax])}]
            set y1 [expr {max($y1, [$cell yMax])}]
          }
        }
      }
      set inside [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
      if {$level ne "eq_band" && [llength $macros] > 0} {
        set inside [expr {$inside && $x < [[[lindex $macros 0] getBBox] xMin]}]
      }
    }
    grid {
      set inside [expr {$x >= [$core xMin] && $x <= [$core xMax] && $y >= [$core yMin] && $y <= [$core yMax]}]
    }
    between {
      lassign $detail x0 y0 x1 y1
      set inside [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
    }
    channel {
      set partition [$detail getBBox]
      set inside [expr {$x >= [$partition xMin] && $x <= [$partition xMax] && $y < [$partition yMin]}]
    }
  }
  if {!$inside} {
    lappend astray "$group ([format %.1f [um $x]] [format %.1f [um $y]])"
  }
}
set extra [dict keys $spares]
set planned_cells [expr {[dict size $planned] * [llength $group_cells] / 2}]
check "spare cells" [expr {[llength $missing] == 0 && [llength $wrong] == 0 && [llength $extra] == 0 && [llength $loose] == 0}] \
  "$found of $planned_cells in [dict size $planned] groups, [llength $missing] missing [lrange $missing 0 2], [llength $wrong] of another type [lrange $wrong 0 2], [llength $extra] unplanned [lrange $extra 0 2], [llength $loose] not fixed"
set groups_by_region [dict create]
dict for {group plan} $planned {
  dict incr groups_by_region [regsub {_[0-9]+$} [string range $group 6 end] {}]
}
set by_type [dict create]
dict for {key count} $region_counts {
  dict incr by_type [lindex $key 1] $count
}
set regions {}
dict for {region count} $groups_by_region {
  lappend regions "$region $count"
}
set types {}
dict for {type count} $by_type {
  lappend types "[regsub {_ASAP7_75t_.*} $type {}] $count"
}
puts $report "     spare groups by region: [join $regions {, }]"
puts $report "     spare cells by type: [join $types {, }]"
check "spare regions" [expr {[llength $astray] == 0}] "[llength $astray] groups outside their region [lrange $astray 0 2]"
check "spare inputs tied" [expr {[llength $untied] == 0 && [llength $clockless] == 0}] \
  "[llength $untied] inputs off their group's tie [lrange $untied 0 2], [llength $clockless] flop clocks off the tree [lrange $clockless 0 2]"
check "spare outputs open" [expr {[llength $used] == 0}] "[llength $used] used [lrange $used 0 2]"
if {[dict size $fix_cells] > 0} {
  check "spares of the fix" [expr {$fix_found == [dict size $fix_cells] && [llength $fix_open] == 0}] \
    "$fix_found of [dict size $fix_cells] listed spares found, [llength $fix_open] inputs open [lrange $fix_open 0 2]"
}

# farthest logic cell from its nearest group, the port strip over the
# partitions apart
set farthest 0
set farthest_strip 0
set strip_y [expr {[llength $macros] > 0 && $level ne "eq_band" ? [[[lindex $macros 0] getBBox] yMax] : [$die yMax]}]
foreach inst $cells {
  if {[string match spare_* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest 1e12
  foreach center $group_centers {
    set nearest [expr {min($nearest, abs($x - [lindex $center 0]) + abs($y - [lindex $center 1]))}]
  }
  if {$y > $strip_y} {
    set farthest_strip [expr {max($farthest_strip, $nearest)}]
  } else {
    set farthest [expr {max($farthest, $nearest)}]
  }
}
set reach_detail [format "farthest logic cell %.1f um from a group (Manhattan), at most %.1f" [um $farthest] $spare_reach]
if {$level ne "eq_band"} {
  append reach_detail [format "; port strip %.1f um" [um $farthest_strip]]
}
check "spare reach" [expr {[um $farthest] <= $spare_reach}] $reach_detail

close $report
puts [read [open $::env(CHECK_REPORT)]]
if {$failures > 0} {
  puts "check_floorplan: $failures failed"
  exit 1
}
