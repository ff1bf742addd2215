# Placement of the band with scan stitching

source $::env(FLOW_SETTINGS)
source $::env(FLOW_DIR)/common/views.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/common/geometry.tcl
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/$block_name/scan.tcl
source $::env(FLOW_DIR)/$block_name/constraints.tcl

read_db $::env(FLOW_OUT)/1_floorplan.odb
read_flow_constraints
source $::env(FLOW_DIR)/common/rc.tcl
source $::env(FLOW_DIR)/common/layers.tcl
set_dont_use $dont_use_cells

check_macros
check_supplies $supply_nets

# First placement, then chains by location and clock, then placement again with the chains
global_placement -timing_driven -routability_driven -density $place_density
scan_stitch_top

# A buffer at every port. buffer_ports leaves out ports under case analysis and those that pass straight
# through to a partition, so those get one by hand. The chains' own ports exist only once they are stitched.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
set block [ord::get_db_block]
set added 0
foreach term [$block getBTerms] {
  set net [$term getNet]
  if {$net eq "NULL" || [$term getName] in [list $clock_port $register_clock_port] || [$net isSpecial]} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || ![string match sg13g2_buf_* [$master getName]]} {
      set bare 1
    }
  }
  if {$bare} {
    set name port_buffer_[incr added]
    insert_buffer -buffer_cell $port_buffer -net [$net getName] -buffer_name $name -net_name ${name}_net
  }
}
puts "ports: $added buffered by hand"

global_placement -incremental -timing_driven -routability_driven -density $place_density
check_constraints
check_supplies $supply_nets 0

write_db $::env(FLOW_OUT)/2_gplace.odb

estimate_parasitics -placement
foreach port $repair_free_ports {
  unset_case_analysis [get_ports $port]
}
repair_design -cap_margin $design_margin -slew_margin $design_margin
foreach port $repair_free_ports {
  set_case_analysis 0 [get_ports $port]
}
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
