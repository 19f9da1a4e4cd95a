# ECO'd top: database, netlist, parasitics and timing, no cell touched

set stage_input $::env(ECO_ROUTED_ODB)
set ::clock_tree_built 1
source flow/read_stage.tcl
set build $::env(ECO_OUT)

global_connect
check_placement -verbose

write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

extract_parasitics -ext_model_file $extraction_rules
write_spef $build/final.spef
read_spef $build/final.spef

set report [open $build/final_timing.rpt w]

# slack by corner
# Sessions hold times in seconds whatever the library's unit.
foreach timing_corner $timing_corners {
  set scene [sta::find_scene $timing_corner]
  puts $report [format "%-3s setup WNS %7.1f ps TNS %9.1f ps   hold WNS %7.1f ps TNS %9.1f ps" $timing_corner \
    [expr {[sta::worst_slack_scene $scene max] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
    [expr {[sta::worst_slack_scene $scene min] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
}
puts $report "slew violations: [sta::max_slew_violation_count], capacitance: [sta::max_capacitance_violation_count], fanout: [sta::max_fanout_violation_count]"

# spares: used ones from the ECO's list, the rest still on their ties
set used [dict create]
set list [open $build/spare_use.csv r]
gets $list
while {[gets $list line] >= 0} {
  dict set used [lindex [split $line ,] 0] 1
}
close $list
set spare_cells 0
set spare_fixed 0
set spare_untied 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  incr spare_cells
  if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED}} {
    incr spare_fixed
  }
  if {[dict exists $used [$inst getName]]} {
    continue
  }
  set group [regsub {_[a-z]+[0-9]*$} [$inst getName] {}]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ne "${group}_tie"} {
        incr spare_untied
      }
    }
  }
}
puts $report "spare cells $spare_cells, $spare_fixed fixed, [dict size $used] used, $spare_untied inputs of unused ones off their tie"
close $report

# the paths through the new registers
set over_flops {}
foreach line [split [string trim [exec cat $build/spare_use.csv]] "\n"] {
  set fields [split $line ,]
  if {[string match u_lock.over* [lindex $fields 1]]} {
    lappend over_flops [lindex $fields 0]
  }
}
foreach timing_corner $timing_corners {
  set paths $build/final_paths_$timing_corner.rpt
  report_checks -path_delay max -scenes $timing_corner -group_path_count 5 -fields {slew cap fanout} -digits 1 > $paths
  report_checks -path_delay min -scenes $timing_corner -group_path_count 5 -digits 1 >> $paths
  set through $build/over_paths_$timing_corner.rpt
  report_checks -path_delay max -scenes $timing_corner -through [get_pins [lmap flop $over_flops {string cat $flop /QN}]] \
    -digits 1 > $through
  report_checks -path_delay max -scenes $timing_corner -to [get_pins [lmap flop $over_flops {string cat $flop /D}]] \
    -digits 1 >> $through
  report_checks -path_delay min -scenes $timing_corner -through [get_pins [lmap flop $over_flops {string cat $flop /QN}]] \
    -digits 1 >> $through
  report_checks -path_delay min -scenes $timing_corner -to [get_pins [lmap flop $over_flops {string cat $flop /D}]] \
    -digits 1 >> $through
}
puts [exec cat $build/final_timing.rpt]
