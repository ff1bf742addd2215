# Clock tree and timing repair of the placed partition

source $::env(FLOW_SETTINGS)
source $::env(FLOW_DIR)/common/views.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/common/geometry.tcl
source $::env(FLOW_DIR)/common/clock_regions.tcl

read_db $::env(FLOW_OUT)/3_place.odb
read_constraints $::env(FLOW_SDC)
source $::env(FLOW_DIR)/common/rc.tcl
source $::env(FLOW_DIR)/common/layers.tcl
set_dont_use $dont_use_cells

proc free_scan_ports {} {
  foreach port $::flow_free_ports {
    unset_case_analysis [get_ports $port]
    set_input_delay -clock $::clock_port -max $::flow_free_port_delay [get_ports $port]
    set_input_delay -clock $::clock_port -min 0.0 [get_ports $port]
  }
}
free_scan_ports

# Clock tree: the library's fanout limit of 8 binds the leaves, and the skew bound keeps the builder from spending
# skew on timing. An explicit buffer distance added two levels and 0.3 ns of insertion delay to this tree, so the
# builder's own buffering of the long root wire is kept.
isolate_strip_clocks $clock_port $clock_gate_pattern $clock_root_buffer $macro_halo
global_connect
detailed_placement
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -max_skew $clock_max_skew

# Port budgets count from the mean arrival once the tree is built, so the constraints are read again
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
free_scan_ports
set_propagated_clock [all_clocks]

estimate_parasitics -placement
report_clock_arrivals
repair_design -slew_margin $slew_margin -cap_margin $capacitance_margin
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
repair_hold $hold_margin

# Sizing for slack can leave a weak driver on a long net
repair_design -slew_margin $slew_margin -cap_margin $capacitance_margin
detailed_placement
check_placement -verbose
check_macros
check_supplies $supply_nets
report_utilization
report_hold_cells

estimate_parasitics -placement
report_clock_arrivals
report_clock_latency -include_internal_latency
report_check_types -max_fanout -max_slew -violators
report_slacks "clock tree" $::env(FLOW_OUT)/5_cts_timing.rpt

write_verilog $::env(FLOW_OUT)/5_cts.v
write_def $::env(FLOW_OUT)/5_cts.def
write_db $::env(FLOW_OUT)/5_cts.odb
