foreach lef [split $::env(CHECK_LEFS)] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set limit 0.35
set count [dict create R 0 L 0 SL 0]
set area [dict create R 0.0 L 0.0 SL 0.0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || ![regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> vt]} {
    continue
  }
  dict incr count $vt
  dict set area $vt [expr {[dict get $area $vt] + [$master getWidth] * [$master getHeight] / 1e6}]
}
set cells [expr {[dict get $count R] + [dict get $count L] + [dict get $count SL]}]
set share [expr {double([dict get $count SL]) / $cells}]

set report [open $::env(CHECK_REPORT) w]
foreach vt {R L SL} {
  puts $report [format "%-3s %7d cells %5.1f%%  %9.1f um2" $vt [dict get $count $vt] \
    [expr {100.0 * [dict get $count $vt] / $cells}] [dict get $area $vt]]
}
set verdict [expr {$share <= $limit ? "pass" : "FAIL"}]
puts $report [format "SLVT share %.1f%% of %d cells, limit %.0f%%: %s" [expr {100 * $share}] $cells [expr {100 * $limit}] $verdict]
close $report
if {$verdict ne "pass"} {
  exit 1
}
