source flow/settings_common.tcl

# design
set top_module tabla_eq
set partition_master eq_band
set partition_lef build/eq_band/views/eq_band.lef
set partition_liberty build/eq_band/views/eq_band_$corner.lib
lappend liberty_files $partition_liberty
set macro_lefs [list $partition_lef]

# floorplan
set core_margin 0.54
set west_block_width 47.0
set channel_height 10.0
set partition_gap 2.0
set row_halo_x 1.0
set row_halo_y 0.54

# pins
set pins_west {clk rst_n reg_* tck tms tdi tdo trst_n scan_* test_mode}
set pin_layers_vertical {M5 M7}
set pin_layers_horizontal {M4 M6}

# power grid
set pdn_top_layer M9
set strap_pitch_m5 5.4
set strap_pitch_m6 5.4
set strap_pitch_m8 10.8
set strap_pitch_m9 10.8

# routing layers
set signal_layers M2-M7
set clock_layers M4-M7

# placement
set place_density 0.55

# scan
set scan_enable_port scan_en
set scan_exclude {u_tap.* *reset_sync.*}
