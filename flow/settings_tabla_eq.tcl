source flow/settings_common.tcl

# design
set top_module tabla_eq
set partition_master eq_band
# The partition's supply pins come in pieces along each M6 row, and the grid
# generator lands its vias on one shape of a row only: this copy of the
# abstract also has each row whole, over the same metal. Sign-off and the
# hand-off read the pieces.
set partition_lef build/eq_band/views/eq_band_grid.lef
proc macro_liberty {corner} {
  return [list build/eq_band/views/eq_band_$corner.lib]
}
set partition_liberty [macro_liberty $corner]
lappend liberty_files {*}$partition_liberty
set macro_lefs [list $partition_lef]

# floorplan
set core_margin 0.54
set west_block_width 47.0
set channel_height 10.0
set partition_gap 2.0
set row_halo_x 1.0
set row_halo_y 0.54
# Rows over the partitions for the sample ports' buffers. 22 rows are the
# fewest that hold an M8 pair of their own: two 1.2 um straps 1 um apart, as
# the deck wants long M8 wires (M8.S.8), within the core. At 6 rows the
# strip's M6 pair had no M8 over it and read 22.6% of drop, fed only along
# M6. The 23rd row keeps the outline fixed at RTL freeze, 123.660 um tall,
# with the channel at 9.984 um.
set port_strip 6.21
set west_block_modules {u_reg_port u_tap u_bridge u_lock u_sequencer u_bist u_arbiter u_drain
  u_core_reset_sync u_port_reset_sync}
set group_max_fanout 24

# Repair keeps every net to 16 loads here. The scan enable is constant in
# the flow's function mode, so repair sized its splitting buffers by fanout
# alone, and a BUFx2 took 39 flops of one spine stage, 0.35 ns of slew at
# sign-off against 0.32.
set repair_max_fanout 16

# pins, at the places, layers and shapes of release 1.1's abstract, which
# chip integration holds
set frozen_abstract signoff/tabla_eq_1.1_abstract.def
set pins_west {clk rst_n reg_* tck tms tdi tdo trst_n scan_* test_mode}
set pin_layers_vertical {M5 M7}
set pin_layers_horizontal {M4 M6}

# power grid
set pdn_top_layer M9
set strap_pitch_m5 5.4
set strap_pitch_m6 5.4
set strap_pitch_m8 10.8
# M9 straps 1 um apart, as wide M9 wants, so that each 16 um bump pad
# covers two whole straps of its net
set strap_pitch_m9 5.4
set m9_width 1.7

# routing layers
set signal_layers M2-M7
set clock_layers M4-M7
set blocked_masters [list $partition_master]
set blocked_layers {M7}
# The channel carries the spine on M4 and M6 at a fifth of their tracks; the
# stock cut of a quarter left a few gcells beside the first band short by one.
set global_route_adjustment 0.15

# placement
set place_density 0.55
# The timing-driven placer adds buffers that join no region, and places them
# outside every region, in the port strip. Repair after placement keeps them
# with their group.
set place_timing_driven 0

# scan
set scan_enable_port scan_en
set scan_exclude {u_tap.* *reset_sync.*}

# spare groups: one by each unit of the west block, two by the MSE and lock
# unit, and two in the channel under each partition, off the trunk's rows
set spare_grid {}
set spare_units {
  sequencer {u_sequencer.*} 1
  lock {u_lock.*} 2
  reg_port {u_reg_port.*} 1
  bist {u_bist.*} 1
  tap {u_tap.*} 1
}
set spare_reach 35.0
set spare_channel 2
set spare_between_macros 0

# port buffers
set abutting_inputs {}
set abutting_input_cells {}

# clock tree
# A balanced trunk along the channel, fed from a root by the clock pin, with
# a tap beside each band's clock pin (flow/clock_trunk.tcl).
set clock_root_x 1.5
set clock_trunk_y 3.0
set clock_tap_y 7.0
set clock_feeder_step 120.0
# half buffers one M9 pitch aside from the middle band's tap
set clock_node_offset 5.4
# clock buffers spread at most this many M9 pitches from where the tree
# builder put them
set clock_spread_reach 2
set late_clock_masters {}

# spare groups keep off the trunk's rows
set spare_avoid_y [list $clock_trunk_y $clock_tap_y]
