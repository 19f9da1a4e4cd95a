set stage_input build/$::env(LEVEL)/eco.odb
set ::clock_tree_built 1
source flow/read_stage.tcl

# fill
# Every gap in the rows gets a filler; taps and endcaps stand as placed.
filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

extract_parasitics -ext_model_file $extraction_rules
write_spef $build/final.spef
read_spef $build/final.spef
set stage_name final
source flow/report_stage.tcl
