# Global placement with scan stitching, then legal placement

source $::env(FLOW_SETTINGS)
source $::env(FLOW_DIR)/common/views.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/common/geometry.tcl
source $::env(FLOW_DIR)/common/scan.tcl

read_db $::env(FLOW_OUT)/1_floorplan.odb
read_constraints $::env(FLOW_SDC)
source $::env(FLOW_DIR)/common/rc.tcl
source $::env(FLOW_DIR)/common/layers.tcl
set_dont_use $dont_use_cells

# The flow times scan and functional paths together, so hold repair covers the shift paths
foreach port $flow_free_ports {
  unset_case_analysis [get_ports $port]
  set_input_delay -clock $clock_port -max $flow_free_port_delay [get_ports $port]
  set_input_delay -clock $clock_port -min 0.0 [get_ports $port]
}

# Stop before placing anything on a bad setup
check_macros
check_supplies $supply_nets

# First placement, then chains by location, then placement again with the chains
global_placement -timing_driven -routability_driven -density $place_density
scan_stitch $scan_chains $scan_in_port $scan_out_port $synchronizer_first_stage
global_placement -incremental -timing_driven -routability_driven -density $place_density

# A buffer at every port, which repair keeps; hold cells alone left a port on logic
buffer_ports -inputs -outputs -buffer_cell $port_buffer
check_constraints
check_supplies $supply_nets 0

write_db $::env(FLOW_OUT)/2_gplace.odb
write_def $::env(FLOW_OUT)/2_gplace.def

# Legal placement after electrical repair
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
check_macros
check_supplies $supply_nets
report_utilization

estimate_parasitics -placement
report_slacks placement $::env(FLOW_OUT)/3_place_timing.rpt

write_verilog $::env(FLOW_OUT)/3_place.v
write_def $::env(FLOW_OUT)/3_place.def
write_db $::env(FLOW_OUT)/3_place.odb
