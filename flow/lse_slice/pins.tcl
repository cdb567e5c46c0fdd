proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}

proc edge_range {length from to} {
  return [format "%.2f-%.2f" [expr {$length * $from}] [expr {$length * $to}]]
}

# Regions are fractions of the die edge, so they follow the outline. Every range stays clear of
# the macros that stand flush with the west edge and of the north-east keep-out.
proc pin_constraints {die_width die_height keep_out_size} {
  # WEST: MAC RECEIVE ABOVE THE CORE CLOCK AND RESET, MAC TRANSMIT BELOW, SCAN AT THE BOTTOM
  set_io_pin_constraint -pin_names [port_names mac_rx_*] -region left:[edge_range $die_height 0.56 0.66]
  set_io_pin_constraint -pin_names [port_names {clk_core rst_core_n}] -region left:[edge_range $die_height 0.545 0.555]
  set_io_pin_constraint -pin_names [port_names mac_tx_*] -region left:[edge_range $die_height 0.43 0.535]
  set_io_pin_constraint -pin_names [port_names scan_*] -region left:[edge_range $die_height 0.37 0.41]

  # EAST: FLITS AND TAG RETIRE IN THE MIDDLE, BELOW THE KEEP-OUT
  set top [expr {($die_height - $keep_out_size - 10.0) / $die_height}]
  set_io_pin_constraint -pin_names [port_names {flit_* tag_retire_*}] -region right:[edge_range $die_height 0.40 $top]

  # NORTH: AHB, ITS CLOCK AND RESET, WEST OF THE KEEP-OUT
  set right [expr {($die_width - $keep_out_size - 10.0) / $die_width}]
  set_io_pin_constraint -pin_names [port_names {ahb_* clk_ahb rst_ahb_n}] -region top:[edge_range $die_width 0.20 $right]
}

proc place_all_pins {} {
  place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks -exclude bottom:*
}
