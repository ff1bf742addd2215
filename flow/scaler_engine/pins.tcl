# Engine top pins, each interface on the edge that faces its source or sink

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]

proc box_of {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  return [lmap edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $edge }]
}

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

# The band lies between the core's south edge and the partitions
lassign [box_of u_channel0] west_left band_top
set band [range_text $core_bottom $band_top]

# Core clock at the southwest corner, beside the chip's clock input; its reset next to it
place_pin -pin_name clk_core -layer Metal2 -location [list [expr {$core_left + 4.8}] 0] \
  -pin_size {0.4 2.0} -force_to_die_boundary
set_io_pin_constraint -pin_names [port_names rst_core_n] \
  -region bottom:[range_text [expr {$core_left + 10}] [expr {$core_left + 40}]]

# Video in on the west edge and video out on the east edge, both within the band
set_io_pin_constraint -pin_names [port_names {vin*}] -region left:$band
set_io_pin_constraint -pin_names [port_names {vout*}] -region right:$band

# Register port on the north edge, over the channel between u_channel1 and u_channel2
lassign [box_of u_channel1] - - channel_left
lassign [box_of u_channel2] channel_right
set_io_pin_constraint -pin_names [port_names {reg_*}] -region top:[range_text $channel_left $channel_right]

# Register clock, its reset and the scan controls in the middle of the south edge, below the register file
set middle [expr {$die_width / 2}]
set_io_pin_constraint -pin_names [port_names {clk_reg rst_reg_n scan_en scan_mode scan_in[2] scan_out[2]}] \
  -region bottom:[range_text [expr {$middle - 60}] [expr {$middle + 60}]]

# The top's own core chains start and end at the two ends of the band
set_io_pin_constraint -pin_names [port_names {scan_in[0] scan_out[0]}] \
  -region bottom:[range_text [expr {$core_left + 60}] [expr {$core_left + 120}]]
set_io_pin_constraint -pin_names [port_names {scan_in[1] scan_out[1]}] \
  -region bottom:[range_text [expr {$die_width - $core_left - 120}] [expr {$die_width - $core_left - 60}]]

# Each partition's chains run straight down from it to the south edge
foreach channel {0 1 2 3} {
  lassign [box_of u_channel$channel] left - right
  set center [expr {($left + $right) / 2}]
  set chains {}
  foreach chain {0 1 2 3} {
    set bit [expr {3 + 4 * $channel + $chain}]
    lappend chains "scan_in\[$bit\]" "scan_out\[$bit\]"
  }
  set_io_pin_constraint -pin_names [port_names $chains] \
    -region bottom:[range_text [expr {$center - 60}] [expr {$center + 60}]]
}

# The register port has 83 pins in a 40 um channel, so neighbouring tracks are allowed
place_pins -hor_layers {Metal3} -ver_layers {Metal2 Metal4} -min_distance 1 -min_distance_in_tracks \
  -corner_avoidance 0
