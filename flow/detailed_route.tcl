set stage_input build/$::env(LEVEL)/groute.odb
set ::clock_tree_built 1
source flow/read_stage.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# detailed route
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $build/route_drc.rpt -verbose 1

# antennas
set antenna_violations [check_antennas -report_file $build/antenna_route.rpt]
if {$antenna_violations > 0} {
  repair_antennas -jumper_only
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $build/route_drc.rpt -verbose 1
}
check_wiring

# The database and DEF go out ahead of extraction, which drops the router's
# patches.
write_db $build/route.odb
write_def $build/route.def

extract_parasitics -for_timing -ext_model_file $extraction_rules
set stage_name route
source flow/report_stage.tcl
