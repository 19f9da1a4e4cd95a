tapcell -distance $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $row_halo_x \
  -halo_width_y $row_halo_y

# Short row pieces beside macros and in narrow channels can come out of
# tapcell with no tap, so we walk every row and add taps wherever a point
# lies farther than the tap distance from one.
set tap [[ord::get_db] findMaster $tap_master]
set tap_width [$tap getWidth]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set reach [expr {int($tap_distance * $micron)}]
set added_taps 0
set taps_by_row [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    dict lappend taps_by_row [lindex [$inst getLocation] 1] [lindex [$inst getLocation] 0]
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  set left [$box xMin]
  set right [$box xMax]
  set y [$box yMin]
  set centers {}
  if {[dict exists $taps_by_row $y]} {
    foreach x [dict get $taps_by_row $y] {
      if {$x >= $left && $x < $right} {
        lappend centers [expr {$x + $tap_width / 2}]
      }
    }
  }
  set centers [lsort -integer $centers]
  set point $left
  while {$point < $right} {
    set covered 0
    foreach center $centers {
      if {abs($center - $point) <= $reach} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      set x [expr {min($point + $reach - $tap_width, $right - $tap_width)}]
      set x [expr {$left + (($x - $left) / $site_width) * $site_width}]
      set inst [odb::dbInst_create $block $tap extra_tap_$added_taps]
      $inst setOrient [$row getOrient]
      $inst setLocation $x $y
      $inst setPlacementStatus LOCKED
      lappend centers [expr {$x + $tap_width / 2}]
      set centers [lsort -integer $centers]
      incr added_taps
    }
    if {$point < $right - $micron} {
      set point [expr {min($point + $micron, $right - $micron)}]
    } else {
      set point $right
    }
  }
}
puts "taps added by row walk: $added_taps"
