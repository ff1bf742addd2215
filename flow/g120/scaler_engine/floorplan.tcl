# Engine top floorplan of the 120 MHz grade: partitions along the north side, the band along the south

source $::env(FLOW_SETTINGS)
source $::env(FLOW_DIR)/common/views.tcl
source $::env(FLOW_DIR)/common/rc.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/common/geometry.tcl
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/common/spares.tcl
source $::env(FLOW_DIR)/g120/base_pins.tcl

read_verilog $::env(FLOW_NETLIST)
link_design $block_name
read_constraints $::env(FLOW_SDC)

set block [ord::get_db_block]
set channels $partitions

# Partition outline from its abstract
set partition [$block findInst [lindex $channels 0]]
if {$partition eq "NULL"} {
  error "floorplan: instance [lindex $channels 0] not found"
}
set master [$partition getMaster]
set partition_width [ord::dbu_to_microns [$master getWidth]]
set partition_height [ord::dbu_to_microns [$master getHeight]]
foreach name $channels {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne [$master getName]} {
    error "floorplan: $name is missing or is not a [$master getName]"
  }
}

# Grid: vertical tracks every 0.48 um, rows of 3.78 um
set x_grid 0.48
set row_height 3.78

# Core and die
set core_x [snap_up $ring_margin $x_grid]
set core_y [snap_up $ring_margin $row_height]

# Partitions, west to east; each gap is rounded down so that no channel exceeds its width
set partition_y [expr {$core_y + [snap_up $band_height $row_height]}]
set x $core_x
set partition_x {}
foreach name $channels {
  lappend partition_x $x
  set x [snap_down [expr {$x + $partition_width + $channel_width}] $x_grid]
}
set core_right [expr {[lindex $partition_x end] + $partition_width}]
set core_top [expr {$partition_y + $partition_height}]
set die_right [snap_up [expr {$core_right + $ring_margin}] $x_grid]
set die_top [snap_up [expr {$core_top + $ring_margin}] $row_height]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_right $die_top] \
  -core_area [list $core_x $core_y $core_right $core_top]

source $::env(FLOW_DIR)/common/tracks.tcl

# Partitions, pins facing the band
foreach name $channels x $partition_x {
  place_macro -macro_name $name -location [list $x $partition_y] -orientation R0 -exact
  [$block findInst $name] setPlacementStatus FIRM
}
cut_rows
check_macros

# Channels carry the register-port wires and the trunk's branches. Soft blockages keep the placer's
# logic in the band and still let repair put buffers there.
foreach left [lrange $partition_x 0 end-1] right [lrange $partition_x 1 end] {
  create_blockage -region [list [expr {$left + $partition_width}] $partition_y $right $core_top] -soft
}

puts [format "floorplan: die %.2f x %.2f um, core %.2f %.2f %.2f %.2f, partitions %.2f x %.2f at y %.2f" \
  $die_right $die_top $core_x $core_y $core_right $core_top $partition_width $partition_height $partition_y]
puts "floorplan: partition x [join [lmap x $partition_x {format %.2f $x}] {, }]"

# Pins where the base put them, so that the grade's abstract has the base's pins
place_base_pins $::env(BASE_PINS_ENGINE)

# Scan flops now, before the grid
scan_swap $scan_twins $scan_enable_port

# Spare clusters stand fixed on their grid before anything is placed, and their flops join the chains. The
# band holds the logic, and the register port's channel its repeaters.
set register_channel_left [expr {[lindex $partition_x 1] + $partition_width}]
set spare_regions [list [list $core_x $core_y $core_right $partition_y] \
  [list $register_channel_left $partition_y [lindex $partition_x 2] $core_top]]
insert_spares $spare_regions

source $::env(FLOW_DIR)/$block_name/pdn.tcl
check_supplies $supply_nets

write_def $::env(FLOW_OUT)/1_floorplan.def
write_db $::env(FLOW_OUT)/1_floorplan.odb
