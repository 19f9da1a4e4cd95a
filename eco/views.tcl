# Hand-off views of the ECO'd top, one corner a session as for the base

set stage_input $::env(ECO_OUT)/final.odb
set ::clock_tree_built 1

# The timing view leaves out the SDC's input drivers: a driving cell on the
# clock port would count its own delay into every arc of the view.
proc set_driving_cell {args} {}
source flow/read_design.tcl
rename set_driving_cell {}
set build $::env(ECO_OUT)
set_propagated_clock [all_clocks]
read_spef $build/final.spef

file mkdir $build/views
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/views/$top_module.lef
  write_verilog -remove_cells [concat $fill_cells $tap_master] $build/views/$top_module.v
  file copy -force $build/final.spef $build/views/$top_module.spef
}
write_timing_model -library_name ${top_module}_$corner $build/views/${top_module}_$corner.lib
