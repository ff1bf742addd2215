# Clock trees of the band, balanced to the partitions' internal latency, and timing repair

source $::env(FLOW_SETTINGS)
source $::env(FLOW_DIR)/common/views.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/common/geometry.tcl
source $::env(FLOW_DIR)/$block_name/constraints.tcl
source [file join [file dirname [info script]] clock.tcl]

read_db $::env(FLOW_OUT)/3_place.odb
read_flow_constraints
source $::env(FLOW_DIR)/common/rc.tcl
source $::env(FLOW_DIR)/common/layers.tcl
set_dont_use $dont_use_cells

# The partitions' clock pins are sinks whose insertion delay is the timing model's clock-tree path, so the
# tree builder balances the band's registers against the partitions' own registers
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -max_skew $clock_max_skew

# Port budgets count from the mean arrival once the tree is built, so the constraints are read again
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_engine_clock "clock tree"
balance_partition_clocks {estimate_parasitics -placement}
detailed_placement
estimate_parasitics -placement
report_engine_clock "clock tree with the partitions' delays"

repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
detailed_placement
check_placement -verbose
check_macros
check_supplies $supply_nets
report_utilization
report_hold_cells

estimate_parasitics -placement
report_engine_clock "clock tree after repair"
report_check_types -max_fanout -max_slew -violators
report_slacks "clock tree" $::env(FLOW_OUT)/5_cts_timing.rpt

write_verilog $::env(FLOW_OUT)/5_cts.v
write_def $::env(FLOW_OUT)/5_cts.def
write_db $::env(FLOW_OUT)/5_cts.odb
