# Global and detailed route of the partition after the clock tree

source $::env(FLOW_SETTINGS)
source $::env(FLOW_DIR)/common/views.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/common/geometry.tcl

read_db $::env(FLOW_OUT)/5_cts.odb
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
source $::env(FLOW_DIR)/common/rc.tcl
source $::env(FLOW_DIR)/common/layers.tcl
set_dont_use $dont_use_cells
foreach port $flow_free_ports {
  unset_case_analysis [get_ports $port]
  set_input_delay -clock $clock_port -max $flow_free_port_delay [get_ports $port]
  set_input_delay -clock $clock_port -min 0.0 [get_ports $port]
}
set_propagated_clock [all_clocks]
load_hold_cells

# Global route and repair on its parasitics
global_route -guide_file $::env(FLOW_OUT)/6_route.guide -congestion_report_file $::env(FLOW_OUT)/6_route_congestion.rpt
estimate_parasitics -global_routing
check_clock_spread "global route" $clock_spread_limit
repair_design -slew_margin $slew_margin -cap_margin $capacitance_margin
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
repair_hold $hold_margin
repair_design -slew_margin $slew_margin -cap_margin $capacitance_margin
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental

# Antennas on the global routes, with margin, before the wires are laid
estimate_parasitics -global_routing
repair_antennas $antenna_cell -ratio_margin $antenna_margin
detailed_placement
check_placement -verbose
global_connect
check_supplies $supply_nets 0

detailed_route -output_drc $::env(FLOW_OUT)/6_route_drc.rpt \
  -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer

# Hold and limits again on extracted wires, since the reset tree and the SRAM inputs lose margin once routed.
# Only the cells that its hold repair adds carry the hold prefix.
set before [instance_names]
repair_routed_timing -setup_margin 0 -hold_margin $routed_hold_margin -repair_args [list -skip_buffer_removal] \
  -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
  -route_args [list -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer]
mark_hold_cells $before hold*

set report [open $::env(FLOW_OUT)/6_route_drc.rpt r]
set markers [regexp -all -line {^violation type} [read $report]]
close $report
puts "route: $markers router markers, [check_antennas] antenna violations"

report_utilization
report_hold_cells

write_verilog $::env(FLOW_OUT)/6_route.v
write_def $::env(FLOW_OUT)/6_route.def
write_db $::env(FLOW_OUT)/6_route.odb
