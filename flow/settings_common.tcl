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
foreach vt {RVT LVT SLVT} {
  foreach group {AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz SEQ_${vt}_${corner}_nldm_220123.lib} {
    lappend liberty_files $platform/lib/NLDM/asap7sc7p5t_[subst $group]
  }
}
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
