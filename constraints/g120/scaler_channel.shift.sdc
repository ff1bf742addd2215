# Scaling channel partition, scan shift mode, 120 MHz grade

# Core clock
create_clock -name clk_core -period 40.0 [get_ports clk_core]
set_clock_uncertainty -setup 0.3 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Shift: test bypasses are active, as the tester holds scan_mode high throughout
set_case_analysis 1 [get_ports scan_mode]

# Ports by direction
set boundary_inputs [get_ports {vin_valid vin_sof vin_eol vin_stream vin_tag vin_data[*] vout_ready
  cfg_* coef_req coef_write coef_addr[*] coef_wdata[*]}]
set boundary_outputs [get_ports {vin_ready vout_valid vout_sof vout_eol vout_stream vout_data[*]
  stat_* coef_ack coef_refused coef_rdata[*]}]

# Drivers and loads of the top's band
set_driving_cell -lib_cell sg13g2_buf_2 -pin X $boundary_inputs
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {rst_core_n scan_en scan_in[*]}]
# Clock pin, fed by one buffer of the top's tree
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports clk_core]
set_load 0.040 $boundary_outputs
set_load 0.040 [get_ports {scan_out[*]}]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]

# Band registers in the top. The earliest arrivals are the functional mode's, derived in the floorplan
# document, since both modes take the same wires.
set band_max 1.0
set earliest_input 0.0
set earliest_output -0.1

# Video in and video out
set_input_delay {*}$core -max $band_max [get_ports {vin_valid vin_sof vin_eol vin_stream vin_tag vin_data[*] vout_ready}]
set_input_delay {*}$core -min $earliest_input [get_ports {vin_valid vin_sof vin_eol vin_stream vin_tag vin_data[*] vout_ready}]
set_output_delay {*}$core -max $band_max [get_ports {vin_ready vout_valid vout_sof vout_eol vout_stream vout_data[*]}]
set_output_delay {*}$core -min $earliest_output [get_ports {vin_ready vout_valid vout_sof vout_eol vout_stream vout_data[*]}]

# Configuration and status
set_input_delay {*}$core -max $band_max [get_ports cfg_*]
set_input_delay {*}$core -min $earliest_input [get_ports cfg_*]
set_output_delay {*}$core -max $band_max [get_ports stat_*]
set_output_delay {*}$core -min $earliest_output [get_ports stat_*]

# Coefficient port
set_input_delay {*}$core -max $band_max [get_ports {coef_req coef_write coef_addr[*] coef_wdata[*]}]
set_input_delay {*}$core -min $earliest_input [get_ports {coef_req coef_write coef_addr[*] coef_wdata[*]}]
set_output_delay {*}$core -max $band_max [get_ports {coef_ack coef_refused coef_rdata[*]}]
set_output_delay {*}$core -min $earliest_output [get_ports {coef_ack coef_refused coef_rdata[*]}]

# Scan enable, from the top's pin through the top's tree. It changes between capture and shift cycles, so
# its tree is timed like the chain ends.
set_input_delay {*}$core -max 5.5 [get_ports scan_en]
set_input_delay {*}$core -min -0.7 [get_ports scan_en]

# Scan chain ends, fed straight from the top's pins
set_input_delay {*}$core -max 5.5 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min $earliest_input [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 5.5 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min $earliest_output [get_ports {scan_out[*]}]

# The top bypasses its reset synchronizer in scan mode, so rst_core_n follows an unclocked pin here.
# It keeps the crossing bound for asynchronous inputs, with no hold check.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
