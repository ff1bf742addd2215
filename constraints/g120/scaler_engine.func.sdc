# Engine top level, functional mode, 120 MHz grade

# Core clock
create_clock -name clk_core -period 8.333 [get_ports clk_core]
set_clock_uncertainty -setup 0.3 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# Register-port clock
create_clock -name clk_reg -period 20.0 [get_ports clk_reg]
set_clock_uncertainty -setup 0.3 [get_clocks clk_reg]
set_clock_uncertainty -hold 0.05 [get_clocks clk_reg]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Functional mode: flops take their D inputs and clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]
# Functional mode: the reset synchronizers drive the resets, not the pins
set_case_analysis 0 [get_ports scan_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk_core clk_reg}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {vin*_valid vin*_sof vin*_eol vin*_stream vin*_data[*] vout*_ready reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {rst_core_n rst_reg_n scan_in[*]}]
set_load 0.020 [get_ports {vin*_ready vout*_valid vout*_sof vout*_eol vout*_stream vout*_data[*] reg_ack reg_rdata[*]}]
set_load 0.020 [get_ports {scan_out[*]}]

# Transition limit on the data paths of the grade. The band's long nets to and from the partitions get
# repeaters under it, and not only where a path misses, so their delay does not float from run to run.
set_max_transition -data_path 0.6 [get_clocks {clk_core clk_reg}]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set reg [at_mean_arrival clk_reg]

# Video in, captured across the die
set_input_delay {*}$core -max 4.5 [get_ports {vin*_valid vin*_sof vin*_eol vin*_stream vin*_data[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {vin*_valid vin*_sof vin*_eol vin*_stream vin*_data[*]}]
set_output_delay {*}$core -max 4.5 [get_ports vin*_ready]
set_output_delay {*}$core -min 0.0 [get_ports vin*_ready]

# Video out, to the adjacent compositor
set_input_delay {*}$core -max 4.0 [get_ports vout*_ready]
set_input_delay {*}$core -min 0.0 [get_ports vout*_ready]
set_output_delay {*}$core -max 4.0 [get_ports {vout*_valid vout*_sof vout*_eol vout*_stream vout*_data[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {vout*_valid vout*_sof vout*_eol vout*_stream vout*_data[*]}]

# Register port
set_input_delay {*}$reg -max 9.0 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$reg -min 0.0 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$reg -max 8.0 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$reg -min 0.0 [get_ports {reg_ack reg_rdata[*]}]

# Scan chain ends: chain 2 shifts on clk_reg, the rest on clk_core
set core_chains [get_ports {scan_in[0] scan_in[1] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
  scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]
  scan_in[16] scan_in[17] scan_in[18]}]
set core_chain_ends [get_ports {scan_out[0] scan_out[1] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
  scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]
  scan_out[15] scan_out[16] scan_out[17] scan_out[18]}]
set_input_delay {*}$core -max 4.0 $core_chains
set_input_delay {*}$core -min 0.0 $core_chains
set_output_delay {*}$core -max 4.0 $core_chain_ends
set_output_delay {*}$core -min 0.0 $core_chain_ends
set_input_delay {*}$reg -max 4.0 [get_ports {scan_in[2]}]
set_input_delay {*}$reg -min 0.0 [get_ports {scan_in[2]}]
set_output_delay {*}$reg -max 4.0 [get_ports {scan_out[2]}]
set_output_delay {*}$reg -min 0.0 [get_ports {scan_out[2]}]

# Register-port crossing into the core: request synchronizer and the held address, data and write flag.
# The synchronizer gives the held word two core cycles to settle, so one core period bounds its skew.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
# Hold has no meaning across unrelated clocks; the maximum delay above keeps the bound
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]

# Crossing back: acknowledge synchronizer and the held read data.
# The same one-core-period bound keeps the read word ahead of its synchronized acknowledge.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
# Hold has no meaning across unrelated clocks; the maximum delay above keeps the bound
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]

# Resets assert asynchronously and reach the registers only through their synchronizers.
# The bound keeps the assertion within a core period; release is timed from the synchronizers.
set_max_delay 8.333 -ignore_clock_latency -from [get_ports {rst_core_n rst_reg_n}]
# An unclocked pin has no hold relation to either clock
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]
