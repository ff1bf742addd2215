# Final database and DEF of the routed top

source $::env(FLOW_SETTINGS)
source $::env(FLOW_DIR)/common/views.tcl
source $::env(FLOW_DIR)/common/checks.tcl

read_db $::env(FLOW_OUT)/6_route.odb
check_placement -verbose
check_macros
check_supplies $supply_nets

write_verilog $::env(FLOW_OUT)/final.v
write_def $::env(FLOW_OUT)/final.def
write_db $::env(FLOW_OUT)/final.odb

# Parasitics of the top's own nets, for the hand-off views
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(FLOW_OUT)/final.spef
