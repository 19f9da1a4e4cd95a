set level $::env(LEVEL)
set build build/$level
source flow/settings_$level.tcl
set_thread_count $::env(THREADS)

define_corners {*}$timing_corners
foreach timing_corner $timing_corners {
  foreach liberty [concat [cell_liberty $timing_corner] [macro_liberty $timing_corner]] {
    read_liberty -corner $timing_corner $liberty
  }
}

read_db $stage_input
source $rc_script
foreach {layer resistance} $upper_layer_resistance {
  set_layer_rc -layer $layer -resistance $resistance
}
set_wire_rc -clock -layer $clock_wire_layer

# Port budgets follow the tree once it stands: a stage behind it sets
# ::clock_tree_built before this script, and the SDC is read with it.
read_sdc $::env(SDC)
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_dont_use $dont_use
if {[info exists repair_max_fanout]} {
  set_max_fanout $repair_max_fanout [current_design]
}
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
