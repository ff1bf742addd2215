# Metal-only change of the routed partition on its spare cells

source $::env(FLOW_SETTINGS)
source $::env(FLOW_DIR)/common/views.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/common/eco.tcl

read_db $::env(ECO_BASE)/final.odb
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
source $::env(FLOW_DIR)/common/rc.tcl
source $::env(FLOW_DIR)/common/layers.tcl
foreach port $flow_free_ports {
  unset_case_analysis [get_ports $port]
  set_input_delay -clock $clock_port -max $flow_free_port_delay [get_ports $port]
  set_input_delay -clock $clock_port -min 0.0 [get_ports $port]
}
set_propagated_clock [all_clocks]
set edits [read_change $::env(ECO_CHANGE)]

# Edits inside an incremental global route, then the detailed route of the changed nets. The router's
# antenna cure is held to metal bridges, since a diode or repeater would add a cell.
set placement [placement_record]
global_route -start_incremental
apply_change $edits
global_route -end_incremental
set faults [route_change $::env(FLOW_OUT)/eco_drc.rpt]
restore_dont_touch
check_placement_kept $placement
check_placement -verbose
check_supplies $supply_nets 0

# The finish stage writes its netlist before fill, and the database and DEF before extraction
write_verilog -remove_cells $filler_cells $::env(FLOW_OUT)/final.v
write_db $::env(FLOW_OUT)/final.odb
write_def $::env(FLOW_OUT)/final.def

# Timing of the change is read afterwards, a corner a session, on this extraction scaled as sign-off scales it
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(FLOW_OUT)/final.spef

if {$faults > 0} {
  error "eco: the route leaves $faults router markers and antenna violations"
}
