set platform $::env(PLATFORM_DIR)
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set report_file $::env(FLAT_REPORT)

proc heading {text} {
  set report [open $::report_file a]
  puts $report "\n$text"
  close $report
}

# libraries
foreach vt {RVT LVT SLVT} {
  foreach group [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz SEQ_${vt}_${corner}_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$group
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib

# flat netlist
read_verilog $::env(FLAT_BLOCK_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design tabla_eq

# parasitics
read_spef $::env(FLAT_TOP_SPEF)
set bands [lsort [lmap band [get_cells -filter "ref_name == eq_band" *] { get_full_name $band }]]
if {[llength $bands] != 6} {
  puts "flat timing: [llength $bands] copies of eq_band in the top, expected 6"
  exit 1
}
foreach band $bands {
  read_spef -path $band $::env(FLAT_BLOCK_SPEF)
}

# constraints
# Port budgets take their reference register from the mean clock arrival,
# which here counts the bands' registers too: port paths can differ by a few
# ps from the top's own timing, where the bands are timing views.
set ::clock_tree_built 1
read_sdc constraints/tabla_eq.$mode.sdc
set_propagated_clock [all_clocks]
# The top's SDC leaves the SRAM derate to the partition's timing views, which
# a flat run does not read, so it is set here as the partition's SDC sets it.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# slack
set into [get_pins -filter "direction == input" [lmap band $bands { string cat $band /* }]]
set out_of [get_pins -filter "direction == output" [lmap band $bands { string cat $band /* }]]
set report [open $report_file w]
set failed {}
foreach {check side} {setup max hold min} {
  set worst [expr {[sta::worst_slack_cmd $side] * 1e12 + 0.0}]
  set total [expr {[sta::total_negative_slack_cmd $side] * 1e12 + 0.0}]
  puts $report [format "%-5s %-2s %-5s WNS %8.1f ps TNS %10.1f ps" $mode $corner $check $worst $total]
  if {$worst < 0} {
    lappend failed $check $side
  }
}
close $report

# negative slack
foreach {check side} $failed {
  heading "$mode $corner $check, endpoints at zero slack or less"
  report_checks -path_delay $side -slack_max 0 -group_path_count 200 -endpoint_path_count 1 \
    -format end -digits 1 >> $report_file
}

# worst paths, overall and across the partition boundary
foreach {check side} {setup max hold min} {
  heading "$mode $corner $check, worst path of each group"
  report_checks -path_delay $side -sort_by_slack -digits 1 >> $report_file
  heading "$mode $corner $check, worst path into a partition, each group"
  report_checks -path_delay $side -through $into -sort_by_slack -digits 1 >> $report_file
  heading "$mode $corner $check, worst path out of a partition, each group"
  report_checks -path_delay $side -through $out_of -sort_by_slack -digits 1 >> $report_file
}

# annotation
# Drivers whose nets reach nothing have no parasitics; any other unannotated
# driver means a netlist and its SPEF do not match.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set dangling 0
set unannotated {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  set pin [get_pins -quiet $name]
  if {$name eq "" || [string match Found* $name] || $pin eq ""} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    incr dangling
  } else {
    lappend unannotated $name
  }
}
set report [open $report_file a]
puts $report "\n$mode $corner parasitics: $dangling unannotated drivers without loads, [llength $unannotated] with loads"
foreach name [lrange $unannotated 0 49] {
  puts $report "  unannotated $name"
}
if {[llength $unannotated]} {
  lappend failed parasitics -
}
if {[llength $failed]} {
  puts $report "flat timing $mode $corner: FAIL in [join [dict keys $failed] {, }]"
} else {
  puts $report "flat timing $mode $corner: done"
}
close $report
exit [expr {[llength $failed] > 0}]
