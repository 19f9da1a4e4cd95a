proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}

# west edge
set_io_pin_constraint -pin_names [port_names $pins_west] -region left:*

# The sample and LLR ports stand right over and under the partition pins
# that they feed, on the same layer and track.
set die [$block getDieArea]
foreach name $partitions {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {![string match smp_* [$bterm getName]] && ![string match llr_* [$bterm getName]]} {
        continue
      }
      set mpin [lindex [[$iterm getMTerm] getMPins] 0]
      set shape [lindex [$mpin getGeometry] 0]
      set x [expr {([lindex [$inst getLocation] 0] + ([$shape xMin] + [$shape xMax]) / 2) / double($micron)}]
      set y [expr {[string match smp_* [$bterm getName]] ? [$die yMax] / double($micron) : 0.0}]
      place_pin -pin_name [$bterm getName] -layer [[$shape getTechLayer] getName] -location [list $x $y] \
        -force_to_die_boundary
    }
  }
}
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -min_distance 2 -min_distance_in_tracks
