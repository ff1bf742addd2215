# Engine top floorplan of the 2x2 derivative: two rows of two partitions, the band between the rows

source $::env(FLOW_SETTINGS)
source $::env(FLOW_DIR)/common/views.tcl
source $::env(FLOW_DIR)/common/rc.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/common/geometry.tcl
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/common/spares.tcl

read_verilog $::env(FLOW_NETLIST)
link_design $block_name
read_constraints $::env(FLOW_SDC)

set block [ord::get_db_block]

# Partition outline from its abstract
set master [[$block findInst [lindex $partitions 0]] getMaster]
set partition_width [ord::dbu_to_microns [$master getWidth]]
set partition_height [ord::dbu_to_microns [$master getHeight]]
foreach name $partitions {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne [$master getName]} {
    error "floorplan: $name is missing or is not a [$master getName]"
  }
}

# Grid: vertical tracks every 0.48 um, rows of 3.78 um
set x_grid 0.48
set row_height 3.78

# Core and die: the south row on the core's south edge, the band above it, the north row on top
set core_x [snap_up $ring_margin $x_grid]
set core_y [snap_up $ring_margin $row_height]
set west_x $core_x
set east_x [snap_down [expr {$core_x + $partition_width + $channel_width}] $x_grid]
set south_y $core_y
set band_bottom [expr {$south_y + $partition_height}]
set band_top [expr {$band_bottom + $band_rows * $row_height}]
set north_y $band_top
set core_right [expr {$east_x + $partition_width}]
set core_top [expr {$north_y + $partition_height}]
set die_right [snap_up [expr {$core_right + $ring_margin}] $x_grid]
set die_top [snap_up [expr {$core_top + $ring_margin}] $row_height]
if {$die_right > $slot_width || $die_top > $slot_height} {
  error [format "floorplan: die %.2f x %.2f um does not fit the slot of %.0f x %.0f um" \
    $die_right $die_top $slot_width $slot_height]
}

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_right $die_top] \
  -core_area [list $core_x $core_y $core_right $core_top]

source $::env(FLOW_DIR)/common/tracks.tcl

# Partitions, pins facing the band
foreach name $north_partitions x [list $west_x $east_x] {
  place_macro -macro_name $name -location [list $x $north_y] -orientation R0 -exact
  [$block findInst $name] setPlacementStatus FIRM
}
foreach name $south_partitions x [list $west_x $east_x] {
  place_macro -macro_name $name -location [list $x $south_y] -orientation MX -exact
  [$block findInst $name] setPlacementStatus FIRM
}
cut_rows
check_macros

# The channel between the columns carries the register port's wires down from the north edge. Soft blockages
# keep the placer's logic in the band and still let repair put buffers there.
set channel_left [expr {$west_x + $partition_width}]
create_blockage -region [list $channel_left $north_y $east_x $core_top] -soft
create_blockage -region [list $channel_left $south_y $east_x $band_bottom] -soft

puts [format "floorplan: die %.2f x %.2f um, core %.2f %.2f %.2f %.2f, partitions %.2f x %.2f" \
  $die_right $die_top $core_x $core_y $core_right $core_top $partition_width $partition_height]
puts [format "floorplan: columns at x %.2f and %.2f, channel %.2f um, south row at y %.2f (MX), band %.2f to %.2f (%d rows, %.2f um), north row at y %.2f (R0)" \
  $west_x $east_x [expr {$east_x - $channel_left}] $south_y $band_bottom $band_top $band_rows \
  [expr {$band_top - $band_bottom}] $north_y]

source [file join [file dirname [info script]] pins.tcl]

# Scan flops now, before the grid
scan_swap $scan_twins $scan_enable_port

# Spare clusters stand fixed on their grid before anything is placed, and their flops join the chains. The
# band holds the logic, the channel north of it the register port's repeaters, and the channel south of it the
# clock trunk's climb from the corner. The band is 200 um tall, so its one line of clusters stands closer than
# the base's to keep every cell within 200 um of each kind. The 40 um channels take theirs further apart, and
# are numbered after the band's.
set spare_pitch $band_spare_pitch
set band_clusters [insert_spares [list [list $core_x $band_bottom $core_right $band_top]]]
set spare_pitch $channel_spare_pitch
set spare_prefix channel
insert_spares [list [list $channel_left $north_y $east_x $core_top] [list $channel_left $south_y $east_x $band_bottom]]
set spare_prefix spare
foreach object [concat [$block getInsts] [$block getNets]] {
  if {[regexp {^channel([0-9]+)_(.*)$} [$object getName] - cluster rest]} {
    $object rename [format "%s%02d_%s" $spare_prefix [expr {[scan $cluster %d] + $band_clusters}] $rest]
  }
}

source $::env(FLOW_DIR)/scaler_engine/pdn.tcl
check_supplies $supply_nets

write_def $::env(FLOW_OUT)/1_floorplan.def
write_db $::env(FLOW_OUT)/1_floorplan.odb
