# platform
set platform $::env(PLATFORM_DIR)
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
set liberty_files {}
set corner SS
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}
foreach vt {R L SL} {
  lappend cell_lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
proc cell_liberty {corner} {
  set files {}
  foreach vt {RVT LVT SLVT} {
    foreach group {AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz SEQ_${vt}_${corner}_nldm_220123.lib} {
      lappend files $::platform/lib/NLDM/asap7sc7p5t_[subst $group]
    }
  }
  return $files
}
set liberty_files [cell_liberty $corner]
set sram_lef $platform/lef/fakeram_256x64.lef
set sram_liberty $platform/lib/NLDM/fakeram_256x64.lib
set site asap7sc7p5t

# cells the steps may not add
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN*}

# taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_reach 30.0
set tap_distance 25.0

# wire estimates
set rc_script $platform/setRC.tcl
# The platform gives M8 and M9 no resistance, which stops any analysis of a
# grid that reaches them; these are the extraction rules' values.
set upper_layer_resistance {M8 8.4e-3 M9 8.9e-3}

# Stages from the clock tree on are timed at the slow and the fast corner
# in one session; partition views are written one corner a session.
set timing_corners {SS FF}

# spare cells
# One group: two flops, control gates, a sign gate, inverters and a
# repeater, and a tie-high as a spare constant, all LVT like the registers.
# The tie-low holds the group's inputs. doc/plan.rst (Spare cells) derives it.
set spare_group {
  flop SDFHx1_ASAP7_75t_L 2
  nand NAND2x1_ASAP7_75t_L 2
  nor NOR2x1_ASAP7_75t_L 2
  aoi AOI22x1_ASAP7_75t_L 1
  oai OAI22x1_ASAP7_75t_L 1
  xor XOR2x2_ASAP7_75t_L 1
  inv INVx2_ASAP7_75t_L 2
  buf BUFx4_ASAP7_75t_L 1
  tiehi TIEHIx1_ASAP7_75t_L 1
}
set spare_tie TIELOx1_ASAP7_75t_L
set spare_clock_port clk

# port buffers
set port_buffer BUFx4_ASAP7_75t_L

# clock tree
set clock_buffer BUFx12_ASAP7_75t_L
set clock_max_skew 25
set clock_wire_layer M5

# timing repair
# Slew repair also takes the scan enable nets, which the function mode
# holds constant: left out, their far ends in the channel came out 5% over
# the limit at sign-off.
set slew_margin 10
set setup_margin 10
set hold_margin 12
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# routing
set global_route_adjustment 0.25

# routed repair
set eco_hold_margin 5

# fill
# Plain fillers only, of each threshold voltage, since a gap takes the
# implant of its neighbours; the decap cells carry first-metal shapes that
# can break spacing to the pin wires once the design is routed.
set fill_cells {}
foreach vt {R L SL} {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# extraction
set extraction_rules $platform/rcx_patterns.rules
