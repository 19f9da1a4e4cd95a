source flow/read_design.tcl

# partitions in a row
set partition [[ord::get_db] findMaster $partition_master]
set partition_width [expr {[$partition getWidth] / double($micron)}]
set partition_height [expr {[$partition getHeight] / double($micron)}]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    lappend partitions [$inst getName]
  }
}
set partitions [lsort -dictionary $partitions]
set count [llength $partitions]

# The row starts on the 0.432 um grid of sites and M4/M5 tracks, and the
# partition width keeps every copy on it 2 um apart.
set row_x [expr {ceil($west_block_width / 0.432) * 0.432}]
set row_y [expr {ceil($channel_height / 0.048) * 0.048}]
set row_pitch [expr {$partition_width + $partition_gap}]
set die_width [expr {$row_x + $count * $row_pitch - $partition_gap + $core_margin + $row_halo_x}]
set die_height [expr {$row_y + $partition_height + $row_halo_y + $port_strip + $core_margin}]
set die_width [expr {ceil($die_width / 0.054) * 0.054}]
set die_height [expr {ceil($die_height / 0.27) * 0.27}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

set index 0
foreach name $partitions {
  set x [expr {$row_x + $index * $row_pitch}]
  place_macro -macro_name $name -location [list $x $row_y] -orientation R0 -exact
  [$block findInst $name] setPlacementStatus FIRM
  incr index
}

set report [open $build/floorplan_size.rpt w]
puts $report [format "partition                    %.3f x %.3f um, %d copies %.1f um apart" $partition_width $partition_height $count $partition_gap]
puts $report [format "west block                   %.3f um" $row_x]
puts $report [format "channel                      %.3f um" $row_y]
puts $report [format "die                          %.3f x %.3f um (%.2f : 1)" $die_width $die_height [expr {$die_width / $die_height}]]
close $report

# well taps
source flow/taps.tcl

# pins
source flow/pins_tabla_eq.tcl

# scan flops
source flow/scan_swap.tcl

write_db $build/floorplan.odb
write_def $build/floorplan.def
