proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}

# pin sides by prefix
# Pins stay clear of the SRAM column, which the router reaches only from the west.
set pin_left [expr {$core_margin + 1.0}]
set pin_right [expr {$sram_x - 1.0}]
set_io_pin_constraint -pin_names [port_names $pins_north] -region top:$pin_left-$pin_right
set_io_pin_constraint -pin_names [port_names $pins_south] -region bottom:$pin_left-$pin_right
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -min_distance 2 -min_distance_in_tracks
