source flow/scan_cells.tcl

# scan enable net
set db [ord::get_db]
set enable_port [$block findBTerm $scan_enable_port]
set scan_enable [$enable_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block $scan_enable_port]
  $enable_port connect $scan_enable
}

# Stitching comes after a first placement, so until then each scan input takes
# its own flop's output: one load per output, as in the stitched chain.
set swaps [dict create]
set flops {}
foreach inst [$block getInsts] {
  if {[scan_twin $inst] ne ""} {
    lappend flops $inst
  }
}
foreach inst $flops {
  set name [$inst getName]
  set old_master [[$inst getMaster] getName]
  set twin [$db findMaster [scan_twin $inst]]
  set data [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set output_term [$inst findITerm QN]
  set inverted 0
  if {$output_term eq "NULL"} {
    set output_term [$inst findITerm Q]
    set inverted 1
  }
  set output [$output_term getNet]
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $twin $name]
  [$flop findITerm D] connect $data
  [$flop findITerm CLK] connect $clock
  [$flop findITerm SE] connect $scan_enable
  if {$inverted} {
    set inverted_output [odb::dbNet_create $block ${name}_qn]
    set suffix [lindex [split [$twin getName] _] end]
    set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_$suffix] ${name}_q_inverter]
    [$flop findITerm QN] connect $inverted_output
    [$inverter findITerm A] connect $inverted_output
    if {$output ne "NULL"} {
      [$inverter findITerm Y] connect $output
    }
    [$flop findITerm SI] connect $inverted_output
  } else {
    if {$output eq "NULL"} {
      set output [odb::dbNet_create $block ${name}_qn]
    }
    [$flop findITerm QN] connect $output
    [$flop findITerm SI] connect $output
  }
  dict incr swaps "$old_master -> [$twin getName]"
}

set report [open $build/scan_swap.rpt w]
dict for {pair count} $swaps {
  puts $report [format "%6d  %s" $count $pair]
}
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $master]} {
    puts $report "not in a chain: [$inst getName] ($master)"
    incr kept
  }
}
puts $report "flops swapped: [llength $flops], left out: $kept"
close $report
puts "scan swap: [llength $flops] flops"
