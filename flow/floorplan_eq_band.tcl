source flow/read_design.tcl
source flow/scan_cells.tcl

# core size from cell area
set db [ord::get_db]
set cell_area 0.0
set scan_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($micron * $micron)}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set twin [scan_twin $inst]
  if {$twin ne ""} {
    set twin_master [$db findMaster $twin]
    set twin_area [expr {[$twin_master getWidth] * [$twin_master getHeight] / double($micron * $micron)}]
    set scan_area [expr {$scan_area + $twin_area - $area}]
  }
}
set core_area [expr {($cell_area + $scan_area + $sram_area) / $utilization}]

# The core is square, and its height keeps the north SRAM's pins on M4 tracks
# (row count 8k + 6 puts the core top 42 um above a multiple of 0.048 um).
set rows [expr {int(ceil(sqrt($core_area) / 0.27))}]
while {$rows % 8 != 6} {
  incr rows
}
set core_height [expr {$rows * 0.27}]
set die_height [expr {$core_height + 2 * $core_margin}]
set die_width_needed [expr {$core_area / $core_height + 2 * $core_margin}]

# A die 2 um short of a multiple of 0.432 um keeps every copy at the top on
# the site and M4/M5 track grid when placed 2 um apart.
set die_width [expr {ceil(($die_width_needed + 2.0) / $partition_die_grid) * $partition_die_grid - 2.0}]
set die_width [expr {round($die_width * 1000) / 1000.0}]
set die_height [expr {round($die_height * 1000) / 1000.0}]

# The outline was fixed at RTL freeze from the sizing above; a later netlist
# must fit it, not move it.
if {[info exists frozen_die]} {
  lassign $frozen_die die_width die_height
  set rows [expr {int(round(($die_height - 2 * $core_margin) / 0.27))}]
  set core_height [expr {$rows * 0.27}]
}
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

set report [open $build/floorplan_size.rpt w]
puts $report [format "std cell area (synthesized)  %10.1f um2" $cell_area]
puts $report [format "scan flop increase           %10.1f um2" $scan_area]
puts $report [format "SRAM area                    %10.1f um2" $sram_area]
puts $report [format "core area at %.0f%%            %10.1f um2 = (%.1f + %.1f + %.1f) / %.2f" \
  [expr {$utilization * 100}] $core_area $cell_area $scan_area $sram_area $utilization]
puts $report [format "core                         %.3f x %.3f um (%d rows)" \
  [expr {$die_width - 2 * $core_margin}] $core_height $rows]
puts $report [format "die                          %.3f x %.3f um" $die_width $die_height]
puts $report [format "utilization in the outline   %.1f%%" \
  [expr {100 * ($cell_area + $scan_area + $sram_area) / (($die_width - 2 * $core_margin) * $core_height)}]]
close $report

# SRAMs stacked on the east edge
set core [$block getCoreArea]
set core_right [expr {[$core xMax] / double($micron)}]
set core_top [expr {[$core yMax] / double($micron)}]
set core_bottom [expr {[$core yMin] / double($micron)}]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams [$inst getName]
  }
}
set srams [lsort -dictionary $srams]
set sram_master [[$block findInst [lindex $srams 0]] getMaster]
set sram_width [expr {[$sram_master getWidth] / double($micron)}]
set sram_height [expr {[$sram_master getHeight] / double($micron)}]
set sram_x [expr {$core_right - $sram_width}]
set north_y [expr {$core_top - $sram_height}]
set south_y [expr {ceil($core_bottom / 0.048) * 0.048}]
place_macro -macro_name [lindex $srams 0] -location [list $sram_x $north_y] -orientation R0 -exact
place_macro -macro_name [lindex $srams 1] -location [list $sram_x $south_y] -orientation R0 -exact
foreach name $srams {
  [$block findInst $name] setPlacementStatus FIRM
}

# well taps
source flow/taps.tcl

# pins
source flow/pins_eq_band.tcl

# scan flops
source flow/scan_swap.tcl

write_db $build/floorplan.odb
write_def $build/floorplan.def
