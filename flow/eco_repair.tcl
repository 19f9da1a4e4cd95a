set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom_layer top_layer
extract_parasitics -for_timing -ext_model_file $extraction_rules

# what is left
set setup_misses 0
set hold_misses 0
foreach timing_corner $timing_corners {
  set scene [sta::find_scene $timing_corner]
  if {[sta::worst_slack_scene $scene max] < 0} {
    incr setup_misses
  }
  if {[sta::worst_slack_scene $scene min] < 0} {
    incr hold_misses
  }
}
set limit_misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
  + [sta::max_fanout_violation_count]}]
puts "eco: setup missed at $setup_misses corner(s), hold at $hold_misses, $limit_misses limit violation(s)"

if {$setup_misses || $hold_misses || $limit_misses} {
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  global_route -start_incremental
  if {$limit_misses} {
    repair_design -case_ports -slew_margin $slew_margin
  }
  if {$setup_misses} {
    repair_timing -setup -setup_margin 0
  }
  if {$hold_misses} {
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $eco_hold_margin
    set_dont_use $hold_cells
  }

  # Cells that stand as they were are locked around legalization, so only
  # new and resized cells move and the routed wiring stays.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name] \
        && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_route -end_incremental
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $build/eco_drc.rpt -verbose 1
  check_antennas -report_file $build/antenna_eco.rpt
  check_wiring
}

write_db $build/eco.odb
write_def $build/eco.def

if {$setup_misses || $hold_misses || $limit_misses} {
  extract_parasitics -for_timing -ext_model_file $extraction_rules
}
set stage_name eco
source flow/report_stage.tcl
