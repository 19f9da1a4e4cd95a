proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}

# west edge
set_io_pin_constraint -pin_names [port_names $pins_west] -region left:*

# samples over and LLRs under each band
foreach name $partitions {
  regexp {([0-9]+)$} $name -> band
  set box [[$block findInst $name] getBBox]
  set left [expr {[$box xMin] / double($micron) + 0.5}]
  set right [expr {[$box xMax] / double($micron) - 0.5}]
  set_io_pin_constraint -pin_names [port_names smp_b${band}_*] -region top:$left-$right
  set_io_pin_constraint -pin_names [port_names llr_b${band}_*] -region bottom:$left-$right
}
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -min_distance 2 -min_distance_in_tracks
