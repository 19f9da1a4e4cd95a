set report [open $build/${stage_name}_timing.rpt w]

# slack by corner
# Sessions hold times in seconds whatever the library's unit.
foreach timing_corner $timing_corners {
  set scene [sta::find_scene $timing_corner]
  puts $report [format "%-3s setup WNS %7.1f ps TNS %9.1f ps   hold WNS %7.1f ps TNS %9.1f ps" $timing_corner \
    [expr {[sta::worst_slack_scene $scene max] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
    [expr {[sta::worst_slack_scene $scene min] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
}

# limits
puts $report "slew violations: [sta::max_slew_violation_count], capacitance: [sta::max_capacitance_violation_count], fanout: [sta::max_fanout_violation_count]"

# area
set cell_area 0.0
set macro_area 0.0
set fill_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($micron * $micron)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match DECAP* [$master getName]]} {
    set fill_area [expr {$fill_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($micron * $micron)}]
puts $report [format "cells %d, cell area %.1f um2, macros %.1f um2, utilization %.1f%% (cells and macros over the core)" \
  $cells $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]
source flow/spare_count.tcl
close $report

report_clock_skew -digits 1 >> $build/${stage_name}_timing.rpt
foreach timing_corner $timing_corners {
  report_checks -path_delay max -scenes $timing_corner -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    > $build/${stage_name}_paths_$timing_corner.rpt
  report_checks -path_delay min -scenes $timing_corner -group_path_count 5 -digits 1 \
    >> $build/${stage_name}_paths_$timing_corner.rpt
}
puts [exec cat $build/${stage_name}_timing.rpt]
