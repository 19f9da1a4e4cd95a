set level $::env(LEVEL)
set build build/$level
source flow/settings_$level.tcl
set_thread_count $::env(THREADS)

foreach liberty $liberty_files {
  read_liberty $liberty
}

if {[info exists stage_input]} {
  read_db $stage_input
} else {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_verilog $::env(NETLIST)
  link_design $top_module
}

read_sdc $::env(SDC)
source $rc_script
set_dont_use $dont_use
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
