# Scan twin of a plain flop: DFFHQNx2_ASAP7_75t_L gives SDFHx2_ASAP7_75t_L.
# Flops with Q (DFFHQx4) map to SDFHx4, which has QN only; the swap inverts.
proc scan_twin {inst} {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QN?x([0-9])(_ASAP7_75t_[A-Z]+)$} $master -> edge drive suffix]} {
    return ""
  }
  foreach pattern $::scan_exclude {
    if {[string match $pattern [$inst getName]]} {
      return ""
    }
  }
  return SDF${edge}x${drive}${suffix}
}
