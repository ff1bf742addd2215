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

# Global route and repair on its parasitics
global_route -guide_file $::env(FLOW_OUT)/6_route.guide -congestion_report_file $::env(FLOW_OUT)/6_route_congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -start_incremental
global_route -end_incremental

# Fill before detailed routing keeps Metal1 clean; decap cells would break its spacing
filler_placement $filler_cells
global_connect
check_placement -verbose
check_supplies $supply_nets

detailed_route -output_drc $::env(FLOW_OUT)/6_route_drc.rpt -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer
check_antennas

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_slacks route $::env(FLOW_OUT)/6_route_timing.rpt
report_utilization

write_verilog $::env(FLOW_OUT)/6_route.v
write_def $::env(FLOW_OUT)/6_route.def
write_db $::env(FLOW_OUT)/6_route.odb
