set platform $::env(PLATFORM_DIR)
set corner $::env(PATHS_CORNER)
set mode $::env(PATHS_MODE)
set report_file $::env(PATHS_REPORT)

# libraries
foreach vt {RVT LVT SLVT} {
  foreach group [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz SEQ_${vt}_${corner}_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$group
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib

# flat netlist and parasitics, as for flat timing
read_verilog $::env(PATHS_BLOCK_NETLIST)
read_verilog $::env(PATHS_TOP_NETLIST)
link_design tabla_eq
read_spef $::env(PATHS_TOP_SPEF)
foreach band [get_cells -filter "ref_name == eq_band" *] {
  read_spef -path [get_full_name $band] $::env(PATHS_BLOCK_SPEF)
}
set ::clock_tree_built 1
read_sdc constraints/tabla_eq.$mode.sdc
set_propagated_clock [all_clocks]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# the spare flops that hold a register now
set flops {}
set list [open $::env(PATHS_SPARES) r]
gets $list
while {[gets $list line] >= 0} {
  lassign [split $line ,] instance register
  if {$register ne ""} {
    lappend flops [list $instance $register]
  }
}
close $list
if {![llength $flops]} {
  puts "register paths: no register in $::env(PATHS_SPARES)"
  exit 1
}

# worst slack into and out of each, setup and hold
proc worst {args} {
  if {[catch {with_output_to_variable text [concat report_checks $args -digits 1]} message]} {
    puts "register paths: report_checks $args: $message"
    return "unread"
  }
  if {[regexp {([-0-9.]+)\s+slack} $text -> slack]} {
    return [format %+.1f $slack]
  }
  if {[string match "*No paths found*" $text]} {
    return "none"
  }
  return "unread"
}

set report [open $report_file w]
puts $report [format "%-24s %-14s %-5s %-3s %10s %10s %10s %10s" instance register mode corner \
  "setup in" "setup out" "hold in" "hold out"]
set unread 0
foreach flop $flops {
  lassign $flop instance register
  set figures {}
  foreach side {max min} {
    lappend figures [worst -path_delay $side -to [get_pins [list $instance/D $instance/SI]]]
    lappend figures [worst -path_delay $side -through [get_pins $instance/QN]]
  }
  lassign $figures setup_in setup_out hold_in hold_out
  foreach figure $figures {
    if {$figure eq "unread"} { incr unread }
  }
  puts $report [format "%-24s %-14s %-5s %-3s %10s %10s %10s %10s" $instance $register $mode $corner \
    $setup_in $setup_out $hold_in $hold_out]
}
puts $report "register paths $mode $corner: [expr {$unread ? {FAIL} : {done}}]"
close $report
exit [expr {$unread > 0}]
