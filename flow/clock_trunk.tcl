# Clock trunk of the top along the channel.
#
# A root by the clock pin and a feeder of buffers every clock_feeder_step
# reach the middle of the channel. From there a balanced tree runs out along
# the channel: a buffer for each half of the row, by the clock pin of the
# half's middle band, and a tap beside each band's clock pin, one partition
# pitch (108 um) apart. Every tap is the same number of buffers and, but for
# the short leg to each half's middle band, the same length of trunk from the
# middle, so the bands are clocked together, as their ports' budgets assume.
# Each tap drives its band's clock pin and every clock pin of the top in the
# channel under that band; the first also those of the west block, which
# trades the spine's traffic with the first stage. The tree builder then
# builds a tree below each tap only, and balances the band's pin by the
# insertion delay that the partition's timing view gives, so that the spine
# stage and the west block are clocked with the partition's own registers.
#
# Reads: block, micron, clock_buffer, partition_master, clock_root_x,
#   clock_trunk_y, clock_tap_y, clock_feeder_step, clock_node_offset
# Sets: gated_nets and clock_tree_nets, the nets that the tree builder is to
#   build on, in that order

proc trunk_point {x y} {
  return [list [format %.3f $x] [format %.3f $y]]
}

# sinks of the core clock, by tap
set clock_net [[$block findBTerm clk] getNet]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    lappend partitions $inst
  }
}
set partitions [lsort -command {apply {{a b} {
  expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
}}} $partitions]
set band_count [llength $partitions]
set first_band_x [expr {[lindex [[lindex $partitions 0] getLocation] 0] / double($micron)}]
set band_pitch [expr {([lindex [[lindex $partitions 1] getLocation] 0] - [lindex [[lindex $partitions 0] getLocation] 0]) / double($micron)}]

for {set band 0} {$band < $band_count} {incr band} {
  set tap_sinks($band) {}
  lassign [[[lindex $partitions $band] findITerm clk] getAvgXY] found x y
  set band_clock_x($band) [expr {$x / double($micron)}]
}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  set pin "[$inst getName]/[[$iterm getMTerm] getName]"
  set band [lsearch -exact $partitions $inst]
  if {$band < 0} {
    lassign [$iterm getAvgXY] found x y
    set x [expr {$x / double($micron)}]
    set band [expr {max(0, min($band_count - 1, int(floor(($x - $first_band_x) / $band_pitch))))}]
  }
  lappend tap_sinks($band) $pin
}

# root by the clock pin
set clock_pin [lindex [[$block findBTerm clk] getBPins] 0]
set clock_pin_y [expr {([[lindex [$clock_pin getBoxes] 0] yMin] + [[lindex [$clock_pin getBoxes] 0] yMax]) / 2.0 / $micron}]
set root [insert_buffer -net [$clock_net getName] -buffer_cell $clock_buffer \
  -location [trunk_point $clock_root_x $clock_pin_y] -buffer_name clk_root -net_name clk_root]

# The trunk's long nets take twice the width and spacing, as the tree
# builder gives its own upper levels, and repair leaves them alone: slew
# repair had split one branch with two buffers, 60 ps late against the
# other.
create_ndr -name clock_trunk -width *2 -spacing *2

proc trunk_buffer {name loads x y} {
  set pins {}
  foreach load $loads {
    lappend pins [$load getName]/A
  }
  set buffer [insert_buffer -load_pins $pins -buffer_cell $::clock_buffer \
    -location [trunk_point $x $y] -buffer_name $name -net_name $name]
  set ::trunk_x($buffer) $x
  set net_name [[[$buffer findITerm Y] getNet] getName]
  assign_ndr -ndr clock_trunk -net $net_name
  set_dont_touch $net_name
  puts [format "clock trunk %-14s at %8.3f %6.3f, %d loads" $name $x $y [llength $loads]]
  return $buffer
}

# taps, each by its band's clock pin
if {$band_count != 6} {
  error "clock trunk: the tree is laid out for six bands, not $band_count"
}
set tap_nets {}
for {set band 0} {$band < $band_count} {incr band} {
  set x [expr {$band_clock_x($band) + 1.0}]
  set band_tap($band) [insert_buffer -load_pins $tap_sinks($band) -buffer_cell $clock_buffer \
    -location [trunk_point $x $clock_tap_y] -buffer_name clk_tap_$band -net_name clk_tap_$band]
  set trunk_x($band_tap($band)) $x
  lappend tap_nets [[$band_tap($band) findITerm Y] getNet]
  puts [format "clock tap %d    %4d sinks" $band [llength $tap_sinks($band)]]
}

# Balanced tree from the middle of the channel: a buffer for each half,
# by the clock pin of the half's middle band, drives the taps of its three
# bands, and the middle buffer drives the two halves.
for {set half 0} {$half < 2} {incr half} {
  set taps {}
  for {set band [expr {3 * $half}]} {$band < 3 * $half + 3} {incr band} {
    lappend taps $band_tap($band)
  }
  set x [expr {$trunk_x([lindex $taps 1]) - $clock_node_offset}]
  set half_buffer($half) [trunk_buffer clk_half_$half $taps $x $clock_trunk_y]
}
set middle_x [expr {($trunk_x($half_buffer(0)) + $trunk_x($half_buffer(1))) / 2}]
set middle [trunk_buffer clk_middle [list $half_buffer(0) $half_buffer(1)] $middle_x $clock_trunk_y]

# feeder from the root
set feeders {}
for {set x [expr {$clock_root_x + $clock_feeder_step}]} {$x < $middle_x - $clock_feeder_step / 2} {set x [expr {$x + $clock_feeder_step}]} {
  lappend feeders $x
}
set load $middle
foreach x [lreverse $feeders] {
  set load [trunk_buffer clk_feeder_[llength $feeders] [list $load] $x $clock_trunk_y]
  set feeders [lrange $feeders 0 end-1]
}
set root_net [[[$root findITerm Y] getNet] getName]
assign_ndr -ndr clock_trunk -net $root_net
set_dont_touch $root_net

# Trees below the taps, and the other clocks' own trees in the west block.
# The nets behind clock gates get theirs first, so that the trees above
# take the gates' own insertion into their balance.
set clock_tree_nets {}
set gated_nets {}
foreach net $tap_nets {
  lappend clock_tree_nets [$net getName]
}
foreach port {reg_clk tck} {
  lappend clock_tree_nets [[[$block findBTerm $port] getNet] getName]
}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}

# The tree builder meets each band's insertion delay with a chain of
# buffers at the root of the tap's tree, all within a few microns. Each
# chain is laid out along the channel instead, one M9 pitch a buffer, from
# its tap towards the middle of the registers that it clocks.
proc chain_loads {buffer} {
  set loads {}
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lappend loads [$iterm getInst]
  }
  return $loads
}

proc single_buffer_load {buffer} {
  set loads [chain_loads $buffer]
  if {[llength $loads] == 1 && [string match clkbuf_* [[lindex $loads 0] getName]]} {
    return [lindex $loads 0]
  }
  return ""
}

proc lay_out_chains {block pitch_x offset_x} {
  set micron [$block getDbUnitsPerMicron]
  set buffers {}
  foreach inst [$block getInsts] {
    if {[string match clkbuf_* [$inst getName]] || [string match clk_tap_* [$inst getName]]} {
      lappend buffers $inst
    }
  }

  # a chain starts below a buffer that drives several loads or a tap
  set laid 0
  foreach start $buffers {
    set first [single_buffer_load $start]
    if {$first eq ""} {
      foreach load [chain_loads $start] {
        if {[string match clkbuf_* [$load getName]] && [single_buffer_load $load] ne ""} {
          set first $load
        }
      }
      if {$first eq ""} {
        continue
      }
    } elseif {![string match clk_tap_* [$start getName]]} {
      continue
    }
    set chain [list $first]
    set current $first
    while {[set next [single_buffer_load $current]] ne ""} {
      lappend chain $next
      set current $next
    }
    if {[llength $chain] < 2} {
      continue
    }

    # towards the middle of the loads below the chain
    set sum 0.0
    set count 0
    foreach load [chain_loads $current] {
      lassign [$load getLocation] x y
      set sum [expr {$sum + $x}]
      incr count
    }
    lassign [$start getLocation] start_x start_y
    set direction [expr {$sum / $count >= $start_x ? 1 : -1}]
    set column [expr {int(floor(($start_x / double($micron) - $offset_x) / $pitch_x))}]
    foreach buffer $chain {
      incr column $direction
      set width [[$buffer getMaster] getWidth]
      lassign [$buffer getLocation] x y
      $buffer setLocation [expr {round(($offset_x + ($column + 0.5) * $pitch_x) * $micron - $width / 2)}] $y
      incr laid
    }
  }
  return $laid
}

# Clock buffers each under a strap pair of their own, one M9 pitch wide and
# one M8 pitch tall: the tree builder stacks a tap's delay buffers within a
# few microns. A cell that holds several keeps the one nearest its centre,
# and the others move along the row of cells to the nearest free one within
# reach, or stay if there is none.
proc spread_clock_buffers {block pitch_x pitch_y offset_x reach report_file} {
  set laid [lay_out_chains $block $pitch_x $offset_x]
  set micron [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set columns [expr {int(([$core xMax] - [$core xMin]) / double($micron) / $pitch_x)}]
  set count 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match clkbuf_* $name] && ![string match clk_* $name]} {
      continue
    }
    lassign [$inst getLocation] x y
    set centre [expr {($x + [[$inst getMaster] getWidth] / 2) / double($micron)}]
    set column [expr {int(floor(($centre - $offset_x) / $pitch_x))}]
    set row [expr {int(floor($y / double($micron) / $pitch_y))}]
    set offset [expr {abs($centre - ($offset_x + ($column + 0.5) * $pitch_x))}]
    lappend members($column,$row) [list $offset $inst]
    incr count
  }

  set moved 0
  set stacked 0
  set farthest 0.0
  set crowded {}
  foreach cell [array names members] {
    lappend crowded [list [llength $members($cell)] $cell]
  }
  foreach entry [lsort -integer -decreasing -index 0 [lsort -dictionary -index 1 $crowded]] {
    set cell [lindex $entry 1]
    lassign [split $cell ,] column row
    foreach entry [lrange [lsort -real -index 0 $members($cell)] 1 end] {
      set inst [lindex $entry 1]
      set found ""
      for {set step 1} {$step <= $reach && $found eq ""} {incr step} {
        foreach candidate [list [expr {$column + $step}] [expr {$column - $step}]] {
          if {$candidate >= 0 && $candidate < $columns && ![info exists members($candidate,$row)]} {
            set found $candidate
            break
          }
        }
      }
      if {$found eq ""} {
        incr stacked
        continue
      }
      set members($found,$row) [list [list 0 $inst]]
      lassign [$inst getLocation] x y
      set width [[$inst getMaster] getWidth]
      set new_x [expr {round(($offset_x + ($found + 0.5) * $pitch_x) * $micron - $width / 2)}]
      set farthest [expr {max($farthest, abs($new_x - $x) / double($micron))}]
      $inst setLocation $new_x $y
      incr moved
    }
  }
  set report [open $report_file w]
  puts $report [format "clock buffers %d, %d in chains laid out along the channel" $count $laid]
  puts $report [format "moved %d more (at most %.1f um), left stacked %d" $moved $farthest $stacked]
  close $report
  return $stacked
}
