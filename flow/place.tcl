set stage_input build/$::env(LEVEL)/pdn.odb
source flow/read_design.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# global placement
if {$place_timing_driven} {
  global_placement -timing_driven -density $place_density
} else {
  global_placement -density $place_density
}
write_def $build/global_place.def

# scan chains
source flow/scan_stitch.tcl

# spare cells
source flow/spares.tcl

# repair
estimate_parasitics -placement
repair_design -case_ports

# detailed placement
detailed_placement
check_placement -verbose

# Regions guide placement only: cells that later steps add go wherever the
# legalizer finds room, port buffers by their pins among them.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
write_db $build/placed.odb
write_def $build/placed.def
write_verilog -remove_cells {TAPCELL*} $build/placed.v

source flow/report_timing.tcl
