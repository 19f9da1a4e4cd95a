# procedures
set db [ord::get_db]
set report_file $build/scan_chains.rpt
file delete -force $report_file

proc stitch_error {message} {
  error "scan stitch: $message"
}

proc micron_box {box} {
  set unit [expr {double($::micron)}]
  return [list [expr {[$box xMin] / $unit}] [expr {[$box yMin] / $unit}] \
    [expr {[$box xMax] / $unit}] [expr {[$box yMax] / $unit}]]
}

proc box_center {box} {
  lassign [micron_box $box] x0 y0 x1 y1
  return [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_scan_flop {inst} {
  return [string match SDF* [[$inst getMaster] getName]]
}

proc is_register {inst} {
  return [regexp {^(SDF|DFF|DHL|DLL|ASYNC)} [[$inst getMaster] getName]]
}

# clock and enable roots, ! when inverted
set clock_roots [dict create]
proc clock_root {net} {
  global clock_roots
  if {$net eq "NULL"} {
    return ""
  }
  set name [$net getName]
  if {[dict exists $clock_roots $name]} {
    return [dict get $clock_roots $name]
  }
  set root ""
  set ports [$net getBTerms]
  if {[llength $ports] > 0} {
    set root [[lindex $ports 0] getName]
  } else {
    set driver [net_driver $net]
    if {$driver ne ""} {
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        set root [clock_root [[$inst findITerm CLK] getNet]]
      } elseif {[regexp {^(BUF|HB)} $master] && [$inst findITerm A] ne "NULL"} {
        set root [clock_root [[$inst findITerm A] getNet]]
      } elseif {[string match INV* $master] && [$inst findITerm A] ne "NULL"} {
        set root [clock_root [[$inst findITerm A] getNet]]
        if {[string index $root 0] eq "!"} {
          set root [string range $root 1 end]
        } elseif {$root ne ""} {
          set root !$root
        }
      }
    }
  }
  dict set clock_roots $name $root
  return $root
}

proc flop_clock {inst} {
  return [clock_root [[$inst findITerm CLK] getNet]]
}

# A chain's last flop drives the scan output port, so it must not be the
# first stage of a synchronizer (a register fed from another clock within a
# few gates), and its output must not already reach a port.
proc receives_crossing {inst} {
  set root [flop_clock $inst]
  set nets [list [[$inst findITerm D] getNet]]
  set seen [dict create]
  for {set depth 0} {$depth < 4 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      set driver [net_driver $net]
      if {$driver eq ""} {
        continue
      }
      set source [$driver getInst]
      if {[is_register $source]} {
        set source_clock [$source findITerm CLK]
        if {$source_clock ne "NULL" && [clock_root [$source_clock getNet]] ne $root} {
          return 1
        }
        continue
      }
      foreach iterm [$source getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend next [$iterm getNet]
        }
      }
    }
    set nets $next
  }
  return 0
}

proc may_end_chain {inst} {
  set output [[$inst findITerm QN] getNet]
  if {[llength [$output getBTerms]] > 0} {
    return 0
  }
  return [expr {![receives_crossing $inst]}]
}

proc move_end {flops} {
  for {set index [expr {[llength $flops] - 1}]} {$index >= 0} {incr index -1} {
    set inst [lindex [lindex $flops $index] 0]
    if {[may_end_chain $inst]} {
      set item [lindex $flops $index]
      return [concat [lreplace $flops $index $index] [list $item]]
    }
  }
  stitch_error "no flop may end a chain of [llength $flops]"
}

# ordering by location
proc snake {items axis step forward} {
  set across [expr {$axis == 2 ? 1 : 2}]
  set rows [dict create]
  foreach item $items {
    dict lappend rows [expr {int(floor([lindex $item $axis] / $step))}] $item
  }
  set keys [lsort -integer [dict keys $rows]]
  if {!$forward} {
    set keys [lreverse $keys]
  }
  set order {}
  set ascending 1
  foreach key $keys {
    set row [lsort -real -index $across [dict get $rows $key]]
    if {!$ascending} {
      set row [lreverse $row]
    }
    lappend order {*}$row
    set ascending [expr {!$ascending}]
  }
  return $order
}

proc split_even {items count} {
  set total [llength $items]
  set parts {}
  set start 0
  for {set part 0} {$part < $count} {incr part} {
    set size [expr {$total / $count + ($part < $total % $count ? 1 : 0)}]
    lappend parts [lrange $items $start [expr {$start + $size - 1}]]
    incr start $size
  }
  return $parts
}

# strip loop, north then south
proc strip_loop {items step} {
  lassign [split_even [lsort -real -index 1 $items] 2] west east
  return [concat [snake $west 2 $step 1] [snake $east 2 $step 0]]
}

# ports and nets
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    stitch_error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

proc port_location {name} {
  return [box_center [[$::block findBTerm $name] getBBox]]
}

proc bus_ports {base} {
  set indices {}
  foreach bterm [$::block getBTerms] {
    if {[regexp "^${base}\\\[(\[0-9\]+)\\\]\$" [$bterm getName] -> index]} {
      lappend indices $index
    }
  }
  return [lsort -integer $indices]
}

# old chain-end ties and buffers
set released_nets {}
proc release_net {net} {
  if {$net ne "NULL"} {
    lappend ::released_nets $net
  }
}

proc remove_released_ties {} {
  set removed 0
  set work $::released_nets
  while {[llength $work] > 0} {
    set net [lindex $work 0]
    set work [lrange $work 1 end]
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 0 || [llength [$net getBTerms]] > 0} {
      continue
    }
    set driver [net_driver $net]
    if {$driver ne ""} {
      set inst [$driver getInst]
      if {![regexp {^(TIE|BUF|HB)} [[$inst getMaster] getName]]} {
        continue
      }
      set input [$inst findITerm A]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        lappend work [$input getNet]
      }
      odb::dbInst_destroy $inst
      incr removed
    }
    odb::dbNet_destroy $net
  }
  return $removed
}

# chain elements: flop, lockup, partition
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
set end_buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
proc wire_chain {index elements} {
  set net [port_net scan_in\[$index\]]
  set lockups {}
  foreach element $elements {
    switch [lindex $element 0] {
      flop {
        set inst [lindex $element 1]
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $net
        set net [[$inst findITerm QN] getNet]
      }
      lockup {
        lassign $element kind name x y clock
        set latch [odb::dbInst_create $::block $::lockup_master $name]
        $latch setLocation [expr {round($x * $::micron)}] [expr {round($y * $::micron)}]
        $latch setPlacementStatus PLACED
        [$latch findITerm D] connect $net
        [$latch findITerm CLK] connect $clock
        set net [odb::dbNet_create $::block ${name}_q]
        [$latch findITerm Q] connect $net
        lappend lockups $name
      }
      partition {
        lassign $element kind inst chain
        set scan_input [$inst findITerm scan_in\[$chain\]]
        release_net [$scan_input getNet]
        $scan_input disconnect
        $scan_input connect $net
        set scan_output [$inst findITerm scan_out\[$chain\]]
        set net [$scan_output getNet]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $::block [$inst getName]_scan_out_$chain]
          $scan_output connect $net
        }
      }
    }
  }
  set out [$::block findBTerm scan_out\[$index\]]
  if {$out eq "NULL"} {
    stitch_error "no port scan_out\[$index\]"
  }

  # The output port's load and delay would otherwise fall on the last flop's
  # functional paths.
  if {[lindex $elements end 0] eq "flop"} {
    set last [lindex $elements end 1]
    set buffer [odb::dbInst_create $::block $::end_buffer_master scan_chain${index}_out_buffer]
    $buffer setLocation {*}[$last getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $::block scan_chain${index}_out]
    [$buffer findITerm Y] connect $net
  }
  release_net [$out getNet]
  $out disconnect
  $out connect $net
  return $lockups
}

# scan flops by clock
set flops_by_clock [dict create]
set flop_count 0
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} {
    continue
  }
  if {[clock_root [[$inst findITerm SE] getNet]] ne $scan_enable_port} {
    stitch_error "[$inst getName] takes its scan enable from [clock_root [[$inst findITerm SE] getNet]], not $scan_enable_port"
  }
  set root [flop_clock $inst]
  if {$root eq ""} {
    stitch_error "no clock port found behind [$inst getName]"
  }
  lassign [box_center [$inst getBBox]] x y
  dict lappend flops_by_clock $root [list $inst $x $y]
  incr flop_count
}
if {$flop_count == 0} {
  stitch_error "no scan flops"
}
set chain_indices [bus_ports scan_in]
if {[llength $chain_indices] == 0 || $chain_indices ne [bus_ports scan_out]} {
  stitch_error "scan_in and scan_out differ or are missing"
}

# partitions and their chains
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst findITerm scan_in\[0\]] ne "NULL"} {
    lappend partitions [list $inst [lindex [box_center [$inst getBBox]] 0]]
  }
}
set partitions [lmap item [lsort -real -index 1 $partitions] {lindex $item 0}]
set partition_chains [dict create]
if {[llength $partitions] > 0} {
  set partition_report build/[[[lindex $partitions 0] getMaster] getName]/scan_chains.rpt
  if {![file exists $partition_report]} {
    stitch_error "no chain report $partition_report"
  }
  set channel [open $partition_report]
  foreach line [split [read $channel] \n] {
    if {[regexp {^chain ([0-9]+) clock (\S+) length ([0-9]+)} $line -> chain clock length]} {
      dict set partition_chains $chain $length
    }
  }
  close $channel
  if {[dict size $partition_chains] == 0} {
    stitch_error "no chains in $partition_report"
  }
}

set chains [dict create]
set row_step [expr {4 * 0.27}]

if {[llength $partitions] == 0} {
  # one clock, one loop per strip
  if {[dict size $flops_by_clock] != 1} {
    stitch_error "flops on [dict size $flops_by_clock] clocks: [dict keys $flops_by_clock]"
  }
  set clock [lindex [dict keys $flops_by_clock] 0]
  set by_pin [lsort -real -index 1 [lmap index $chain_indices {
    list $index [lindex [port_location scan_in\[$index\]] 0]
  }]]
  set strips [split_even [lsort -real -index 1 [dict get $flops_by_clock $clock]] [llength $chain_indices]]
  foreach pin $by_pin strip $strips {
    set index [lindex $pin 0]
    set order [move_end [strip_loop $strip $row_step]]
    dict set chains $index [dict create clock $clock own [llength $order] \
      elements [lmap item $order {list flop [lindex $item 0]}]]
  }
} else {
  # The partitions' chains take the clock that feeds their clk pin; every
  # other clock gets one chain of its own above them.
  set band_clock [clock_root [[[lindex $partitions 0] findITerm clk] getNet]]
  set band_chains [lsort -integer [dict keys $partition_chains]]
  set own_chains [lrange $chain_indices [llength $band_chains] end]
  set other_clocks [lsort [lsearch -all -inline -not -exact [dict keys $flops_by_clock] $band_clock]]
  if {[lrange $chain_indices 0 [expr {[llength $band_chains] - 1}]] ne $band_chains} {
    stitch_error "partition chains $band_chains do not match scan_in $chain_indices"
  }
  if {[llength $own_chains] != [llength $other_clocks]} {
    stitch_error "[llength $own_chains] chains left for the clocks $other_clocks"
  }
  set first_box [micron_box [[lindex $partitions 0] getBBox]]
  set row_west [lindex $first_box 0]
  set row_south [lindex $first_box 1]
  set lockup_y [expr {$row_south - 1.08}]
  set clock_net [port_net $band_clock]

  # Flops of the west block lead into the first partition. Those in the
  # channel are taken on the way back, east to west, since every chain
  # returns along the channel anyway and a detour east before the first
  # partition would cross the channel twice more.
  set west {}
  set channel {}
  foreach item [dict get $flops_by_clock $band_clock] {
    if {[lindex $item 1] < $row_west} {
      lappend west $item
    } else {
      lappend channel $item
    }
  }
  set count [llength $band_chains]
  set by_in [lsort -real -decreasing -index 1 [lmap index $band_chains {
    list $index [lindex [port_location scan_in\[$index\]] 1]
  }]]
  set by_out [lsort -real -decreasing -index 1 [lmap index $band_chains {
    list $index [lindex [port_location scan_out\[$index\]] 1]
  }]]
  set west_parts [split_even [lsort -real -decreasing -index 2 $west] $count]
  set channel_parts [split_even [lsort -real -decreasing -index 2 $channel] $count]
  set west_of [dict create]
  set channel_of [dict create]
  foreach pin $by_in part $west_parts {
    dict set west_of [lindex $pin 0] [snake $part 1 1.0 1]
  }
  foreach pin $by_out part $channel_parts {
    dict set channel_of [lindex $pin 0] [lsort -real -decreasing -index 1 $part]
  }

  foreach index $band_chains {
    set elements [lmap item [dict get $west_of $index] {list flop [lindex $item 0]}]
    set own [llength $elements]
    set previous ""
    foreach inst $partitions {
      if {[llength $elements] > 0} {
        lassign [box_center [[$inst findITerm scan_in\[$index\]] getBBox]] x
        lappend elements [list lockup scan_chain${index}_lockup_[$inst getName] $x $lockup_y $clock_net]
      }
      lappend elements [list partition $inst $index]
      set previous $inst
    }
    set back [dict get $channel_of $index]
    if {[llength $back] > 0} {
      set back [move_end $back]
      lassign [box_center [[$previous findITerm scan_out\[$index\]] getBBox]] x
      lappend elements [list lockup scan_chain${index}_lockup_return $x $lockup_y $clock_net]
      lappend elements {*}[lmap item $back {list flop [lindex $item 0]}]
      incr own [llength $back]
    }
    dict set chains $index [dict create clock $band_clock own $own elements $elements]
  }

  foreach index $own_chains clock $other_clocks {
    set order [move_end [snake [dict get $flops_by_clock $clock] 1 2.0 1]]
    dict set chains $index [dict create clock $clock own [llength $order] \
      elements [lmap item $order {list flop [lindex $item 0]}]]
  }
}

# stitch
set stitched 0
dict for {index chain} $chains {
  set lockups [wire_chain $index [dict get $chain elements]]
  dict set chains $index lockups $lockups
  incr stitched [dict get $chain own]
}
if {$stitched != $flop_count} {
  stitch_error "$stitched of $flop_count scan flops in chains"
}
set ties [remove_released_ties]
global_connect

# report
proc element_name {element} {
  switch [lindex $element 0] {
    flop {return [[lindex $element 1] getName]}
    lockup {return [lindex $element 1]}
    partition {return "[[lindex $element 1] getName]/chain[lindex $element 2]"}
  }
}

# scan wire length
proc chain_wire {index elements} {
  set stops [list [port_location scan_in\[$index\]]]
  foreach element $elements {
    switch [lindex $element 0] {
      flop {lappend stops [box_center [[lindex $element 1] getBBox]]}
      lockup {lappend stops [lrange $element 2 3]}
      partition {
        lassign $element kind inst chain
        lappend stops [box_center [[$inst findITerm scan_in\[$chain\]] getBBox]]
        lappend stops [box_center [[$inst findITerm scan_out\[$chain\]] getBBox]]
      }
    }
  }
  lappend stops [port_location scan_out\[$index\]]
  set wire 0.0
  foreach from [lrange $stops 0 end-1] to [lrange $stops 1 end] {
    set wire [expr {$wire + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  }
  return $wire
}

set report [open $report_file.new w]
puts $report "# scan chains of $top_module, stitched after global placement"
puts $report "# Every scan flop inverts (QN only); lockup latches do not, and add no shift cycle."
dict for {index chain} $chains {
  set elements [dict get $chain elements]
  set length [dict get $chain own]
  foreach element $elements {
    if {[lindex $element 0] eq "partition"} {
      incr length [dict get $partition_chains [lindex $element 2]]
    }
  }
  puts $report [format "chain %d clock %s length %d own %d lockups %d wire %.0f in scan_in\[%d\] out scan_out\[%d\] first %s last %s" \
    $index [dict get $chain clock] $length [dict get $chain own] [llength [dict get $chain lockups]] \
    [chain_wire $index $elements] $index $index [element_name [lindex $elements 0]] [element_name [lindex $elements end]]]
  foreach element $elements {
    if {[lindex $element 0] ne "flop"} {
      puts $report "  [lindex $element 0] [element_name $element]"
    }
  }
}
set left_out 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[is_register $inst] && ![is_scan_flop $inst] && ![string match scan_chain*_lockup_* [$inst getName]]} {
    puts $report "not in a chain: [$inst getName] $master clock [flop_clock $inst]"
    incr left_out
  }
}
puts $report "scan flops stitched: $stitched, left out: $left_out, ties and buffers removed: $ties"
close $report
file rename -force $report_file.new $report_file
puts "scan stitch: $stitched flops in [dict size $chains] chains"
