# Global route of the placed partition, with its congestion report

source $::env(FLOW_SETTINGS)
source $::env(FLOW_DIR)/common/views.tcl
source $::env(FLOW_DIR)/common/checks.tcl

read_db $::env(FLOW_OUT)/3_place.odb
read_constraints $::env(FLOW_SDC)
source $::env(FLOW_DIR)/common/rc.tcl
source $::env(FLOW_DIR)/common/layers.tcl
foreach port $flow_free_ports {
  unset_case_analysis [get_ports $port]
  set_input_delay -clock $clock_port -max $flow_free_port_delay [get_ports $port]
  set_input_delay -clock $clock_port -min 0.0 [get_ports $port]
}

# The router writes the congestion report only where demand passes capacity; the stage fails on it once the database is saved
set congestion_report $::env(FLOW_OUT)/4_groute_congestion.rpt
file delete -force $congestion_report
set routed [catch {
  global_route -congestion_report_file $congestion_report -guide_file $::env(FLOW_OUT)/4_groute.guide -verbose
} message]
set overflow 0
if {[file exists $congestion_report]} {
  set channel [open $congestion_report r]
  set overflow [regexp -all -line {^violation type:} [read $channel]]
  close $channel
}
puts "global route: $overflow congested gcell edges"

estimate_parasitics -global_routing
report_slacks "global route" $::env(FLOW_OUT)/4_groute_timing.rpt

write_def $::env(FLOW_OUT)/4_groute.def
write_db $::env(FLOW_OUT)/4_groute.odb

if {$routed} {
  error "global route failed: $message"
}
if {$overflow > 0} {
  error "global route left $overflow congested gcell edges, listed in $congestion_report"
}
