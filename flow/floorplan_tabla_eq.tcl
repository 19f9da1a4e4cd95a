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
# partition width keeps every copy on it 2 um apart. The channel is rounded
# down to the 0.048 um grid, so that it stays within its 10 um.
set row_x [expr {ceil($west_block_width / 0.432) * 0.432}]
set row_y [expr {floor($channel_height / 0.048) * 0.048}]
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

# well taps
source flow/taps.tcl

# pins
source flow/pins_tabla_eq.tcl

# scan flops
source flow/scan_swap.tcl

# Regions: the top's own logic in the west block, and each spine stage in
# the channel beside its band, where its clock tap is. Left to itself the
# placer spread both along the first half of the channel. They are made
# after the scan swap, which replaces the flops.
set west_block_region [odb::dbRegion_create $block west_block]
$west_block_region setRegionType INCLUSIVE
odb::dbBox_create $west_block_region [expr {round($core_margin * $micron)}] [expr {round($core_margin * $micron)}] \
  [expr {round(($row_x - $row_halo_x) * $micron)}] [expr {round(($die_height - $core_margin) * $micron)}]
set west_block_group [odb::dbGroup_create $west_block_region west_block]
set west_block_members 0
foreach inst [$block getInsts] {
  foreach pattern $west_block_modules {
    if {[string match "$pattern.*" [$inst getName]]} {
      $west_block_group addInst $inst
      incr west_block_members
      break
    }
  }
}

set index 0
set spine_members {}
foreach name $partitions {
  set x [expr {$row_x + $index * $row_pitch}]
  set region [odb::dbRegion_create $block spine_$index]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($x * $micron)}] [expr {round($core_margin * $micron)}] \
    [expr {round(($x + $partition_width) * $micron)}] [expr {round(($row_y - $row_halo_y) * $micron)}]
  set group [odb::dbGroup_create $region spine_$index]
  # instance names keep the escaped brackets of the netlist
  set prefix "g_spine\\\[$index\\\]."
  set members 0
  foreach inst [$block getInsts] {
    if {[string first $prefix [$inst getName]] == 0} {
      $group addInst $inst
      incr members
    }
  }
  lappend spine_members $members
  incr index
}

source flow/groups.tcl
set grown [grow_groups $block $group_max_fanout]

set report [open $build/floorplan_size.rpt w]
puts $report [format "partition                    %.3f x %.3f um, %d copies %.1f um apart" $partition_width $partition_height [llength $partitions] $partition_gap]
puts $report [format "west block                   %.3f um" $row_x]
puts $report [format "channel                      %.3f um" $row_y]
puts $report [format "die                          %.3f x %.3f um (%.2f : 1)" $die_width $die_height [expr {$die_width / $die_height}]]
puts $report [format "west block region            %d registers" $west_block_members]
puts $report [format "spine stage regions          %s registers" [join $spine_members ", "]]
puts $report [format "logic joined to the regions  %d cells" $grown]
close $report

write_db $build/floorplan.odb
write_def $build/floorplan.def
