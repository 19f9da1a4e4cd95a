# Spare cell groups, placed fixed after global placement and scan stitching.
#
# Each group is the same set of cells (spare_group) in two abutting rows,
# with a tie-low cell of its own that holds every input. Flops take the
# level's clock before the tree is built, so the tree builder hangs each on
# its nearest leaf and balances it with the rest. Outputs stay open.
#
# Reads: block, micron, build, spare_group, spare_tie, spare_grid,
#   spare_units, spare_channel, spare_between_macros, spare_avoid_y,
#   row_halo_x, row_halo_y
# Writes: build/spares.rpt

set spare_report [open $build/spares.rpt w]

proc spare_um {value} {
  return [expr {$value / double($::micron)}]
}

proc spare_dbu {value} {
  return [expr {int(round($value * $::micron))}]
}

# obstacles by row: taps, macros with their halo, groups placed so far
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set rows_by_y [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict set rows_by_y [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_ys [lsort -integer [dict keys $rows_by_y]]

set blocked {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    lappend blocked [list [expr {[$box xMin] - [spare_dbu $row_halo_x]}] [expr {[$box yMin] - [spare_dbu $row_halo_y]}] \
      [expr {[$box xMax] + [spare_dbu $row_halo_x]}] [expr {[$box yMax] + [spare_dbu $row_halo_y]}]]
  } elseif {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc spare_free {x0 y0 x1 y1} {
  foreach box $::blocked {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
      return 0
    }
  }
  return 1
}

# the group's cells in two rows of about equal width
set group_cells {}
foreach {kind master_name count} $spare_group {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "spares: no cell $master_name"
  }
  for {set index 0} {$index < $count} {incr index} {
    lappend group_cells [list $kind$index $master]
  }
}
set tie_master [[ord::get_db] findMaster $spare_tie]
lappend group_cells [list tielo $tie_master]
set total_width 0
foreach cell $group_cells {
  incr total_width [[lindex $cell 1] getWidth]
}
set lower {}
set upper {}
set lower_width 0
foreach cell $group_cells {
  if {$lower_width < $total_width / 2} {
    lappend lower $cell
    incr lower_width [[lindex $cell 1] getWidth]
  } else {
    lappend upper $cell
  }
}
set group_width [expr {int(ceil(double($lower_width) / $site_width)) * $site_width}]

# nearest free spot: two rows that exist at this x, outside every obstacle
proc spare_spot {x y} {
  set candidates {}
  for {set index 0} {$index < [llength $::row_ys] - 1} {incr index} {
    set row_y [lindex $::row_ys $index]
    set next_y [lindex $::row_ys [expr {$index + 1}]]
    if {$next_y != $row_y + $::row_height} {
      continue
    }
    set avoid 0
    foreach band $::spare_avoid_y {
      if {abs([spare_um $row_y] + [spare_um $::row_height] - $band) < 1.0} {
        set avoid 1
      }
    }
    if {$avoid} {
      continue
    }
    lappend candidates [list [expr {abs($row_y + $::row_height - $y)}] $row_y]
  }
  foreach candidate [lsort -integer -index 0 $candidates] {
    set row_y [lindex $candidate 1]
    lassign [dict get $::rows_by_y $row_y] row_x0 row_x1
    lassign [dict get $::rows_by_y [expr {$row_y + $::row_height}]] upper_x0 upper_x1
    set left [expr {max($row_x0, $upper_x0)}]
    set right [expr {min($row_x1, $upper_x1) - $::group_width}]
    set start [expr {$left + (($x - $::group_width / 2 - $left) / $::site_width) * $::site_width}]
    for {set step 0} {$step < 200} {incr step} {
      foreach direction {1 -1} {
        set trial [expr {$start + $direction * $step * $::site_width}]
        if {$trial < $left || $trial > $right} {
          continue
        }
        if {[spare_free $trial $row_y [expr {$trial + $::group_width}] [expr {$row_y + 2 * $::row_height}]]} {
          return [list $trial $row_y]
        }
      }
    }
  }
  error "spares: no room near ([spare_um $x], [spare_um $y])"
}

# one group: cells in place and fixed, inputs on its tie, flops on the clock
set clock_net [[$block findBTerm $spare_clock_port] getNet]
set spare_count 0
proc spare_place_group {name x y} {
  lassign [spare_spot $x $y] x0 y0
  set tie_net [odb::dbNet_create $::block ${name}_tie]
  $tie_net setSigType SIGNAL
  set row_index 0
  foreach cells [list $::lower $::upper] {
    set row_y [expr {$y0 + $row_index * $::row_height}]
    set orient [lindex [dict get $::rows_by_y $row_y] 2]
    set cell_x $x0
    foreach cell $cells {
      lassign $cell kind master
      set inst [odb::dbInst_create $::block $master ${name}_$kind]
      $inst setOrient $orient
      $inst setLocation $cell_x $row_y
      $inst setPlacementStatus LOCKED
      incr cell_x [$master getWidth]
      incr ::spare_count
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm getSigType] in {POWER GROUND}} {
          continue
        }
        if {$kind eq "tielo"} {
          $iterm connect $tie_net
        } elseif {$pin eq "CLK"} {
          $iterm connect $::clock_net
        } elseif {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
      if {![string match flop* $kind]} {
        $inst setDoNotTouch 1
      }
    }
    incr row_index
  }
  $tie_net setDoNotTouch 1
  lappend ::blocked [list $x0 $y0 [expr {$x0 + $::group_width}] [expr {$y0 + 2 * $::row_height}]]
  puts $::spare_report [format "%-24s %9.3f %9.3f" $name [spare_um $x0] [spare_um $y0]]
}

# targets by query: slices of a unit's registers, a grid over the core, the
# channel under each partition
proc spare_unit_targets {patterns count} {
  set points {}
  foreach inst [$::block getInsts] {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        set box [$inst getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        break
      }
    }
  }
  if {[llength $points] < $count} {
    error "spares: [llength $points] registers match $patterns"
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set points [lsort -integer -index $axis $points]
  set targets {}
  for {set slice 0} {$slice < $count} {incr slice} {
    set first [expr {$slice * [llength $points] / $count}]
    set last [expr {($slice + 1) * [llength $points] / $count - 1}]
    set sum_x 0
    set sum_y 0
    foreach point [lrange $points $first $last] {
      incr sum_x [lindex $point 0]
      incr sum_y [lindex $point 1]
    }
    set size [expr {$last - $first + 1}]
    lappend targets [list [expr {$sum_x / $size}] [expr {$sum_y / $size}]]
  }
  return $targets
}

set core [$block getCoreArea]
puts $spare_report [format "%-24s %9s %9s" group x_um y_um]
foreach {region patterns count} $spare_units {
  set index 0
  foreach target [spare_unit_targets $patterns $count] {
    spare_place_group spare_${region}_$index {*}$target
    incr index
  }
}

if {[llength $spare_grid] == 2} {
  lassign $spare_grid columns grid_rows
  set grid_x1 [$core xMax]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set grid_x1 [expr {min($grid_x1, [[$inst getBBox] xMin] - [spare_dbu $row_halo_x])}]
    }
  }
  set index 0
  for {set row 0} {$row < $grid_rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {[$core xMin] + ($column + 0.5) * ($grid_x1 - [$core xMin]) / $columns}]
      set y [expr {[$core yMin] + ($row + 0.5) * [$core dy] / $grid_rows}]
      spare_place_group spare_grid_$index [expr {int($x)}] [expr {int($y)}]
      incr index
    }
  }
}

if {$spare_channel > 0} {
  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend partitions [list [[$inst getBBox] xMin] $inst]
    }
  }
  foreach partition [lsort -integer -index 0 $partitions] {
    set inst [lindex $partition 1]
    set box [$inst getBBox]
    set band [string map {u_band {}} [$inst getName]]
    set y [expr {([$core yMin] + [$box yMin]) / 2}]
    for {set index 0} {$index < $spare_channel} {incr index} {
      set x [expr {[$box xMin] + ($index + 0.5) * [$box dx] / $spare_channel}]
      spare_place_group spare_channel${band}_$index [expr {int($x)}] $y
    }
  }
}

# one group in the middle of the rows between each pair of macros stacked
# one above the other
proc stacked_macro_gaps {} {
  set macros {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [list [[$inst getBBox] yMin] $inst]
    }
  }
  set gaps {}
  set below ""
  foreach macro [lsort -integer -index 0 $macros] {
    set box [[lindex $macro 1] getBBox]
    if {$below ne "" && [$below xMin] == [$box xMin] && [$below yMax] < [$box yMin]} {
      lappend gaps [list [$box xMin] [$below yMax] [$box xMax] [$box yMin]]
    }
    set below $box
  }
  return $gaps
}

if {$spare_between_macros} {
  set index 0
  foreach gap [stacked_macro_gaps] {
    lassign $gap x0 y0 x1 y1
    spare_place_group spare_between_$index [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
    incr index
  }
}

close $spare_report
global_connect
puts "spare cells placed: $spare_count"
