source flow/settings_common.tcl

# design
set top_module eq_band
lappend liberty_files $sram_liberty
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
set pin_layers_vertical {M5}
set pin_layers_horizontal {M4 M6}

# power grid
set pdn_pin_layer M6
set strap_pitch_m5 5.4
set strap_pitch_m6 5.4
set dense_band {0.30 0.72}

# routing layers
set signal_layers M2-M6
set clock_layers M4-M6

# placement
set place_density 0.70

# scan
set scan_enable_port scan_en
set scan_exclude {}
