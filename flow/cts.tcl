set stage_input build/$::env(LEVEL)/placed.odb
source flow/read_stage.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# port buffers
# buffer_ports passes over inputs under case analysis, which switch in other
# modes; those get a buffer by hand.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  if {[$bterm getName] in $clock_ports} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 0} {
    continue
  }
  if {[llength $loads] == 1 && [get_property [get_cells [[[lindex $loads 0] getInst] getName]] is_buffer]} {
    continue
  }
  insert_buffer -net [$net getName] -buffer_cell $port_buffer
}

# Inputs that abut the top's ports take their hold margin here, where rows
# stand: at the top the partition's registers were clocked up to 50 ps after
# the top's own at the fast corner, and the top has only a strip of rows for
# its port buffers there.
foreach pattern $abutting_inputs {
  foreach port [get_ports $pattern] {
    set net [[$block findBTerm [get_full_name $port]] getNet]
    foreach cell $abutting_input_cells {
      set_dont_touch [insert_buffer -net [$net getName] -buffer_cell $cell]
    }
  }
}

# clock gates' test enables
# The test enable is constant under the flow's function mode, so repair
# passes its net over, but sign-off judges its slew in shift too, where 39
# gates on one net read 0.38 ns against 0.32. Each net's gates are taken in
# groups of at most test_enable_group that lie near each other, each group
# behind a buffer of its own at the group's centre.
set test_enable_group 8
set test_enable_loads [dict create]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set iterm [$inst findITerm SE]
  set net [$iterm getNet]
  if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
    dict lappend test_enable_loads [$net getName] $iterm
  }
}
set bin_size [expr {30 * $micron}]
dict for {net_name iterms} $test_enable_loads {
  if {[llength $iterms] <= $test_enable_group} {
    continue
  }
  set keyed {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend keyed [list [expr {int($x / $bin_size)}] [expr {int($y / $bin_size)}] $x $y $iterm]
  }
  set keyed [lsort -integer -index 1 [lsort -integer -index 0 $keyed]]
  for {set first 0} {$first < [llength $keyed]} {incr first $test_enable_group} {
    set group [lrange $keyed $first [expr {$first + $test_enable_group - 1}]]
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach entry $group {
      set iterm [lindex $entry 4]
      lappend pins [get_pins [[$iterm getInst] getName]/SE]
      set sum_x [expr {$sum_x + [lindex $entry 2]}]
      set sum_y [expr {$sum_y + [lindex $entry 3]}]
    }
    set buffer [insert_buffer -net $net_name -buffer_cell $port_buffer -load_pins $pins]
    [$block findInst [get_full_name $buffer]] setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
  }
  puts "test enable $net_name: [llength $iterms] clock gates in groups of at most $test_enable_group"
}
detailed_placement

# Each port keeps its buffer alone on its net: timing repair once hung the
# TAP's reset registers straight on trst_n.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$bterm getName] ni $clock_ports} {
    $net setDoNotTouch 1
  }
}

# register clock pins, on their nets before the tree
set register_clock_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set inst [$block findInst [get_full_name [$pin instance]]]
  if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
    continue
  }
  lappend register_clock_pins [$inst findITerm [get_name [$pin port]]]
}

# macro clock pins off the tree
# Each keeps the registers that shared its net, so that it joins a leaf of
# its own clock and never one behind a clock gate. An SRAM behind its own
# clock gate is alone on the gate's output, so the gate's clock input is
# held off instead, with the registers of its input net, and the gate is
# placed at the SRAM's clock pin. Left to the tree builder, the SRAM went
# on a macro tree of its own and was clocked about 150 ps early (r14).
proc clock_gate_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set late_clock_pins {}
set sram_gates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set late 0
  foreach pattern $late_clock_masters {
    if {[string match $pattern [$master getName]]} {
      set late 1
    }
  }
  if {!$late} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    if {![sta::is_clock $pin]} {
      continue
    }
    set held $iterm
    set gate [clock_gate_driver $net]
    if {$gate ne ""} {
      if {[llength [$net getITerms]] != 2} {
        error "[$inst getName]: its clock gate [$gate getName] drives more than the SRAM"
      }
      lassign [$iterm getAvgXY] found pin_x pin_y
      $gate setLocation $pin_x $pin_y
      $gate swapMaster [[ord::get_db] findMaster $sram_gate_cell]
      lappend sram_gates $gate
      set held [$gate findITerm CLK]
      set net [$held getNet]
    }
    set peers {}
    foreach leaf $register_clock_pins {
      if {[$leaf getNet] eq $net} {
        lappend peers $leaf
      }
    }
    if {[llength $peers] == 0} {
      error "[[$held getInst] getName]/[[$held getMTerm] getName]: no register shares its clock net [$net getName]"
    }
    lappend late_clock_pins [list $held $peers]
    $held disconnect
  }
}
puts "clock pins held off the tree: [llength $late_clock_pins]"

# tree
if {[info exists clock_trunk_y]} {
  source flow/clock_trunk.tcl
  clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_buffer -max_skew $clock_max_skew \
    -clk_nets $gated_nets
  clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_buffer -max_skew $clock_max_skew \
    -clk_nets $clock_tree_nets
  spread_clock_buffers $block $strap_pitch_m9 $strap_pitch_m8 1.0 $clock_spread_reach $build/clock_spread.rpt
} else {
  clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_buffer -max_skew $clock_max_skew
}

# macro clock pins onto the nearest leaf of their own registers
foreach late $late_clock_pins {
  lassign $late iterm peers
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach leaf $peers {
    lassign [$leaf getAvgXY] found leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set leaf_net [$best getNet]
  $iterm connect $leaf_net
  puts [format "%s/%s on %s, %.1f um from its nearest register" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$leaf_net getName] [expr {$best_distance / double($micron)}]]
}
detailed_placement
estimate_parasitics -placement

# constraints behind the tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# SRAM clock gates, an earlier tap
# The gate's own delay would clock the SRAM that much after the registers
# of its leaf, and the partition's timing view would carry it as the
# latest clock-tree path, which the top balances against. Each gate's
# clock input moves to the tree net, within sram_gate_reach of it, whose
# arrival at SS is nearest to the leaf's less the gate's delay.
proc late_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene SS -digits 3 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising arrival at [get_full_name $pin]"
  }
  return $late
}

# Only a buffer of the free tree qualifies: one behind another clock gate
# would gate the SRAM's clock with that gate's enable too.
proc behind_gate {buffer} {
  set net [[$buffer findITerm A] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return 1
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

estimate_parasitics -placement
foreach gate $sram_gates {
  set name [$gate getName]
  set leaf_arrival [late_arrival [get_pins $name/CLK]]
  set gate_delay [expr {[late_arrival [get_pins $name/GCLK]] - $leaf_arrival}]
  set target [expr {$leaf_arrival - $gate_delay}]
  lassign [[$gate findITerm CLK] getAvgXY] found gate_x gate_y
  set best ""
  foreach buffer [$block getInsts] {
    if {[[$buffer getMaster] getName] ne $clock_buffer} {
      continue
    }
    set output [$buffer findITerm Y]
    lassign [$output getAvgXY] found x y
    set distance [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / double($micron)}]
    if {$distance > $sram_gate_reach || [behind_gate $buffer]} {
      continue
    }
    set miss [expr {abs([late_arrival [get_pins [$buffer getName]/Y]] - $target)}]
    if {$best eq "" || $miss < $best_miss} {
      set best [$output getNet]
      set best_miss $miss
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "$name: no clock net within $sram_gate_reach um"
  }
  set clock_in [$gate findITerm CLK]
  $clock_in disconnect
  $clock_in connect $best
  puts [format "%s/CLK on %s, %.1f um away: gate %.1f ps, leaf %.1f ps, tap %.1f ps from its target" \
    $name [$best getName] $best_distance $gate_delay $leaf_arrival $best_miss]
}
estimate_parasitics -placement
report_clock_skew -digits 1

# repair
repair_design -case_ports -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement -verbose

write_db $build/cts.odb
write_def $build/cts.def

set stage_name cts
source flow/report_stage.tcl
