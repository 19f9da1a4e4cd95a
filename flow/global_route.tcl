set stage_input build/$::env(LEVEL)/cts.odb
set ::clock_tree_built 1
source flow/read_stage.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $global_route_adjustment

# routing blockages
# Hardened blocks own the layers that their abstract closes; the top also
# keeps its own wires off them on the layers listed here.
set tech [[ord::get_db] getTech]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ni $blocked_masters} {
    continue
  }
  set box [$inst getBBox]
  foreach layer $blocked_layers {
    odb::dbObstruction_create $block [$tech findLayer $layer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# global route
global_route -allow_congestion -congestion_report_file $build/congestion.rpt -verbose
estimate_parasitics -global_routing
report_clock_skew -digits 1

# repair on routed estimates
global_route -start_incremental
repair_design -case_ports -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement -verbose
global_route -end_incremental -allow_congestion -congestion_report_file $build/congestion.rpt

# antennas
# The kit's technology LEF has no antenna rules, so this is a guard only.
set antenna_violations [check_antennas -report_file $build/antenna_groute.rpt]
if {$antenna_violations > 0} {
  repair_antennas -jumper_only
}

write_db $build/groute.odb
write_def $build/groute.def
write_guides $build/groute.guide

estimate_parasitics -global_routing
set stage_name groute
source flow/report_stage.tcl
