set stage_input build/$::env(LEVEL)/route.odb
set ::clock_tree_built 1
source flow/read_stage.tcl

# Edits by hand go here, ahead of the repair round.

source flow/eco_repair.tcl
