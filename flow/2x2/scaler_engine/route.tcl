# Antenna cells at the partitions on the band side of their pins, global route with repair at both corners, fill and detailed route

source $::env(FLOW_SETTINGS)
source $::env(FLOW_DIR)/common/views.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/common/geometry.tcl
source $::env(FLOW_DIR)/$block_name/constraints.tcl
source [file join [file dirname [info script]] clock.tcl]

read_db $::env(FLOW_OUT)/5_cts.odb
set ::clock_tree_built 1
read_flow_constraints
source $::env(FLOW_DIR)/common/rc.tcl
source $::env(FLOW_DIR)/common/layers.tcl
set_dont_use $dont_use_cells
set_propagated_clock [all_clocks]
load_hold_cells

# The partition's abstract has no antenna areas, so the router cannot protect wires that end on its pins.
# A diode goes beside each partition input and beside each gate that a partition output drives.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster $antenna_cell]
set row_height [ord::dbu_to_microns [$diode getHeight]]
set count 0
proc add_diode {net x y} {
  set name "partition_antenna_[incr ::count]"
  set inst [odb::dbInst_create $::block $::diode $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}
foreach name $partitions {
  set partition [$block findInst $name]
  if {$name in $south_partitions} {
    set edge [expr {[[$partition getBBox] yMax] + [ord::microns_to_dbu $row_height]}]
  } else {
    set edge [expr {[[$partition getBBox] yMin] - 2 * [ord::microns_to_dbu $row_height]}]
  }
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      add_diode $net [$box xMin] $edge
      continue
    }
    foreach load [$net getITerms] {
      set gate [$load getInst]
      if {[$gate isBlock] || ![$load isInputSignal]} {
        continue
      }
      lassign [$gate getLocation] x y
      add_diode $net $x $y
    }
  }
}
puts "antenna cells: $count beside partition pins and the gates that partitions drive"
detailed_placement
check_placement -verbose
global_connect

# Global route and repair on its parasitics
global_route -guide_file $::env(FLOW_OUT)/6_route.guide -congestion_report_file $::env(FLOW_OUT)/6_route_congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental

# Antennas of the top's own nets, with margin, before the wires are laid
estimate_parasitics -global_routing
repair_antennas $antenna_cell -ratio_margin $antenna_margin
detailed_placement
check_placement -verbose

detailed_route -output_drc $::env(FLOW_OUT)/6_route_drc.rpt \
  -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer
set extraction [list extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules]
{*}$extraction
report_engine_clock "detailed route"

# Extracted wires move the band's branches against the partitions' pins, so the balance is made again on them
if {[balance_partition_clocks $extraction] != 0} {
  repair_hold $hold_margin
  detailed_placement
  check_placement -verbose
  global_route -start_incremental
  global_route -end_incremental
  detailed_route -output_drc $::env(FLOW_OUT)/6_route_drc.rpt \
    -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer
  {*}$extraction
}

# Repair on extracted wires; only the cells that its hold repair adds carry the hold prefix
set before [instance_names]
repair_routed_timing -setup_margin 0 -hold_margin 0 -extract_args [lrange $extraction 1 end] \
  -design_args [list -cap_margin $design_margin -slew_margin $design_margin] -route_args [list -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer]
mark_hold_cells $before hold*

# Plain fill cells only carry the rails, so they go in after routing
filler_placement $filler_cells
global_connect
check_placement -verbose
check_supplies $supply_nets
set report [open $::env(FLOW_OUT)/6_route_drc.rpt r]
set markers [regexp -all -line {^violation type} [read $report]]
close $report
puts "route: $markers router markers, [check_antennas] antenna violations"

{*}$extraction
report_engine_clock route
report_slacks route $::env(FLOW_OUT)/6_route_timing.rpt
report_utilization
report_hold_cells
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_verilog $::env(FLOW_OUT)/6_route.v
write_def $::env(FLOW_OUT)/6_route.def
write_db $::env(FLOW_OUT)/6_route.odb
