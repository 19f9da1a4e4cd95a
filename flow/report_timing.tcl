estimate_parasitics -placement
set report_file $build/placed_timing.rpt
set report [open $report_file w]

# summary
# Sessions hold times in seconds whatever the library's unit.
set wns [expr {[sta::worst_slack_cmd max] * 1e12}]
set tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
puts $report [format "setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps (ideal clocks, placement parasitics)" $wns $tns $hold]
puts $report ""

# worst paths by module
proc module_of {pin} {
  if {[string first / $pin] < 0} {
    return "(port)"
  }
  set inst [lindex [split $pin /] 0]
  set parts [split $inst .]
  set found [[ord::get_db_block] findInst $inst]
  if {$found ne "NULL" && [[$found getMaster] isBlock]} {
    return $inst
  }
  if {[llength $parts] < 2} {
    return "(top)"
  }
  return [join [lrange $parts 0 [expr {min(1, [llength $parts] - 2)}]] .]
}
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
puts $report [format "%9s  %-24s %-24s %s" slack_ps from to path]
foreach path_end [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
  # Path pins run from the end back to the clock source.
  set pins [[$path_end path] pins]
  set start [get_full_name [lindex $pins end]]
  if {$start in $clock_sources} {
    set start [get_full_name [lindex $pins end-1]]
  }
  set end [get_full_name [$path_end pin]]
  set from [module_of $start]
  set to [module_of $end]
  puts $report [format "%9.1f  %-24s %-24s %s -> %s" [expr {[$path_end slack] * 1e12}] $from $to $start $end]
}

# scan enable tree
puts $report ""
puts $report "scan enable fanout at the pin: [llength [get_pins -of_objects [get_nets -of_objects [get_ports $scan_enable_port]] -filter direction==input]]"
source flow/spare_count.tcl
close $report

report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $build/placed_paths.rpt
report_design_area
puts [exec cat $report_file]
