# Fill, final database and netlist, then timing on extracted wires

source $::env(FLOW_SETTINGS)
source $::env(FLOW_DIR)/common/views.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/common/geometry.tcl

read_db $::env(FLOW_OUT)/6_route.odb
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
source $::env(FLOW_DIR)/common/rc.tcl
foreach port $flow_free_ports {
  unset_case_analysis [get_ports $port]
  set_input_delay -clock $clock_port -max $flow_free_port_delay [get_ports $port]
  set_input_delay -clock $clock_port -min 0.0 [get_ports $port]
}
set_propagated_clock [all_clocks]
load_hold_cells

write_verilog $::env(FLOW_OUT)/final.v

# Plain fill cells only, since decap cells break the Metal1 spacing rule beside the rails
filler_placement $filler_cells
global_connect
check_placement -verbose
check_macros
check_supplies $supply_nets
report_utilization
report_hold_cells

# The database and DEF come before extraction, which drops the router's patches
write_db $::env(FLOW_OUT)/final.odb
write_def $::env(FLOW_OUT)/final.def

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(FLOW_OUT)/final.spef
read_spef $::env(FLOW_OUT)/final.spef
report_clock_arrivals
report_clock_latency -include_internal_latency
report_check_types -max_fanout -max_slew -max_capacitance -violators
report_slacks "final, extracted" $::env(FLOW_OUT)/final_timing.rpt
