# Constraints as the flow reads them

proc read_flow_constraints {} {
  read_constraints $::env(FLOW_SDC)

  # The flow times scan and functional paths together, so hold repair covers the shift paths. The enable
  # counts from the mean clock arrival, as in shift mode, so that repair does not pad it for the whole latency.
  foreach port $::flow_free_ports {
    unset_case_analysis [get_ports $port]
    set_input_delay {*}[at_mean_arrival $::clock_port] -max $::flow_free_port_delay [get_ports $port]
    set_input_delay {*}[at_mean_arrival $::clock_port] -min 0.0 [get_ports $port]
  }

  # The constraints bound the reset pins by a maximum delay alone, which check_setup counts as a missing
  # input delay. A zero delay on each reset's own clock keeps that bound and makes the pins start paths.
  foreach {port clock} $::flow_reset_ports {
    set_input_delay -clock $clock 0.0 [get_ports $port]
  }
}
