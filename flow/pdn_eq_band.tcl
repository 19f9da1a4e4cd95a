set stage_input build/$::env(LEVEL)/floorplan.odb
source flow/read_design.tcl

# supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# rails and straps
define_pdn_grid -name core -voltage_domains Core -pins $pdn_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch_m5 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch_m6 -offset 0.513

# Extra M6 pairs halfway between the regular ones over the multiplier and
# tap-update band, where the current is densest.
set core [$block getCoreArea]
set core_height [expr {([$core yMax] - [$core yMin]) / double($micron)}]
set band_bottom [expr {[lindex $dense_band 0] * $core_height}]
set band_top [expr {[lindex $dense_band 1] * $core_height}]
set first [expr {ceil(($band_bottom - 0.513 - $strap_pitch_m6 / 2) / $strap_pitch_m6)}]
set band_offset [expr {0.513 + $strap_pitch_m6 / 2 + $first * $strap_pitch_m6}]
set band_straps [expr {int(($band_top - $band_offset) / $strap_pitch_m6) + 1}]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch_m6 \
  -offset $band_offset -number_of_straps $band_straps

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAMs
set sram_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend sram_masters [[$inst getMaster] getName]
  }
}
define_pdn_grid -name sram -voltage_domains Core -macro -cells [lsort -unique $sram_masters] \
  -halo [list $row_halo_x $row_halo_y $row_halo_x $row_halo_y]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# pin shapes cut into the pieces that the M5 straps feed
source flow/pin_pieces.tcl

write_db $build/pdn.odb
write_def $build/pdn.def
