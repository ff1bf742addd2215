# Engine top pins of the 2x2 derivative, each interface on the slot's edge that faces its source or sink

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  if {![llength $names]} {
    error "pins: no port matches $patterns"
  }
  return $names
}

proc range_text {low high} {
  return [format "%.2f-%.2f" $low $high]
}

# Core clock at the southwest corner, in the ring margin west of the south row, so that its wire climbs the
# margin to the band
place_pin -pin_name clk_core -layer Metal2 -location [list [expr {$core_left / 2}] 0] \
  -pin_size {0.4 2.0} -force_to_die_boundary

# Video in on the west edge and video out on the east edge, level with the band. The resets and the scan
# controls and chains take the band's lower fifth on the west edge, below video in.
set controls_top [expr {$band_bottom + 44.0}]
set_io_pin_constraint -pin_names [port_names {vin*}] -region left:[range_text [expr {$controls_top + 4.0}] [expr {$band_top - 4.0}]]
set_io_pin_constraint -pin_names [port_names {rst_core_n rst_reg_n scan_en scan_mode scan_in* scan_out*}] \
  -region left:[range_text [expr {$band_bottom + 4.0}] $controls_top]
set_io_pin_constraint -pin_names [port_names {vout*}] -region right:[range_text [expr {$band_bottom + 4.0}] [expr {$band_top - 4.0}]]

# Register port and its clock on the north edge, at the head of the channel between the columns
set_io_pin_constraint -pin_names [port_names {reg_* clk_reg}] -region top:[range_text $channel_left $east_x]

# The register port has 84 pins in a 40 um channel, so neighbouring tracks are allowed
place_pins -hor_layers {Metal3} -ver_layers {Metal2 Metal4} -min_distance 1 -min_distance_in_tracks \
  -corner_avoidance 0
