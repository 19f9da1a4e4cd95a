source flow/settings_common.tcl

# design
set top_module eq_band
proc macro_liberty {corner} {
  return [list $::sram_liberty]
}
lappend liberty_files {*}[macro_liberty $corner]
set macro_lefs [list $sram_lef]

# floorplan
set utilization 0.63
set core_margin 0.54
set row_halo_x 1.08
set row_halo_y 0.54
set partition_die_grid 0.432

# pins
set pins_north {smp_*}
set pins_south {llr_* cfg_* acq_* sts_* bist_* clk rst_n scan_* test_mode}

# power grid
set pdn_pin_layer M6
# Each M6 pin shape is cut at the M5 straps of its net (flow/pin_pieces.tcl),
# so that the level above sees the current enter through the pieces that
# the partition's straps draw it from, not along one line.
set piece_strap_layer M5
set strap_pitch_m5 5.4
set strap_pitch_m6 5.4
set dense_band {0.30 0.72}

# routing layers
set signal_layers M2-M6
set clock_layers M4-M6
set blocked_masters {}
set blocked_layers {}

# placement
set place_density 0.70
set place_timing_driven 1

# scan
set scan_enable_port scan_en
set scan_exclude {}

# spare groups: a grid over the logic west of the SRAMs, one by the capture
# logic, one in the rows between the two SRAMs, and more by the carrier
# loop, the error unit and the band's control. The SRAMs' clock gates drew
# the collar registers, and with them the capture group, 4 um west, which
# left the logic between the SRAMs out of reach; that space now has a
# group of its own.
set spare_grid {6 5}
set spare_units {
  carrier {u_equalizer.u_carrier.* u_equalizer.u_rotator.*} 4
  error {u_equalizer.u_error.*} 3
  control {u_ctrl.*} 3
  capture {u_capture.* g_sram*} 1
}
set spare_reach 20.0
set spare_channel 0
set spare_between_macros 1
set spare_avoid_y {}

# port buffers
# Sample data pins have little hold in hand behind them, and the top's
# sample ports abut them with nothing but a port buffer between. Release 1.1's
# tree clocks the sample registers earlier, so three delay cells left the
# top's sample setup 24 ps short at SS with 59 ps of hold at FF; two balance it.
set abutting_inputs {smp_data*}
set abutting_input_cells {HB4xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# clock tree
# The SRAMs' clock pins join the register tree after it is built: on a
# macro tree of their own they were clocked well ahead of the flops.
set late_clock_masters {fakeram_*}
# The SRAM's clock gate is sized up in the clock-tree stage: an ICGx2
# drives the macro's 25 fF clock pin in about 106 ps at SS, this cell in
# about 40.
set sram_gate_cell ICGx8DC_ASAP7_75t_R
set sram_gate_reach 30.0

# outline at RTL freeze, commit 935836c: 63% of (5,108.8 um2 of cells +
# 444.3 um2 for scan + 1,404.5 um2 of SRAM)
set frozen_die {106.000 106.380}

# Since release 1.0 the pins keep the places, layers and shapes of its
# abstract, so the top's floorplan and both neighbours see the same partition.
set frozen_abstract signoff/eq_band_1.0_abstract.def
