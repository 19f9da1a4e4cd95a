set stage_input build/$::env(LEVEL)/pdn.odb
source flow/read_design.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# global placement
global_placement -timing_driven -density $place_density
write_def $build/global_place.def

# scan chains
source flow/scan_stitch.tcl

# repair
estimate_parasitics -placement
repair_design -case_ports

# detailed placement
detailed_placement
check_placement -verbose
write_db $build/placed.odb
write_def $build/placed.def
write_verilog -remove_cells {TAPCELL*} $build/placed.v

source flow/report_timing.tcl
