# Engine top level

set block_name scaler_engine
set macros {}

# Partition views: abstract and one timing model per corner
set partition_master scaler_channel
set partition_views $::env(FLOW_BLOCK_VIEWS)
set block_lefs [list $partition_views/$partition_master.lef]
set block_libs [list $partition_views/${partition_master}_slow_1p08V_125C.lib $partition_views/${partition_master}_fast_1p32V_m40C.lib]
set partitions {u_channel0 u_channel1 u_channel2 u_channel3}

# Floorplan
set site CoreSite
set ring_margin 40.0
set channel_width 40.0
set band_height 150.0

# Pins
set clock_port clk_core
set register_clock_port clk_reg

# Power grid
set supply_nets {VDD VSS}
set rail_width 0.44
set topmetal1_width 2.2
set topmetal1_pitch 75.6
set ring_width 10.0
set ring_spacing 6.0
set strap_width 8.0
set strap_spacing 6.0
set strap_pitch 108.0

# Scan: chains 0 and 1 on the core clock (west and east halves of the band), chain 2 on the register clock
set scan_twins {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_band 20000
set scan_core_chains {0 1}
set scan_register_chain 2
# scan_mode stays at its functional value: freed, it would time the reset bypass muxes as data paths
set flow_free_ports {scan_en}
# The flow times scan_en on the 10 ns functional clock, while shift gives it a 40 ns cycle. The partitions'
# own enable trees take about 4.5 ns at slow, so a short input delay keeps repair off a path with time to spare.
set flow_free_port_delay 1.0
# The timer gives a net under case analysis no slew, so electrical repair frees the test mode's net, which
# spans the die to all four partitions
set repair_free_ports {scan_mode}
set flow_reset_ports {rst_core_n clk_core rst_reg_n clk_reg}
set synchronizer_first_stage {(^|[./])stage1(\$|_reg|$)}

# Placement
set port_buffer sg13g2_buf_2
set place_density 0.40
set min_signal_layer Metal2
set max_signal_layer TopMetal1
set min_clock_layer Metal2
# The band carries every configuration and coefficient bus sideways from the register file in its middle,
# and nothing may cross the partitions, so the top keeps more of its horizontal tracks than a partition does
set layer_adjustments {Metal2 0.3 Metal3 0.05 Metal4 0.1 Metal5 0.0 TopMetal1 0.1}
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*}

# Wire parasitics against nominal, for maximum and minimum wires
set rc_scales {slow 1.11 fast 0.89}

# Spare clusters of three rows, narrow enough for a channel, every 240 um along the band and down the
# register port's channel
set spare_prefix spare
set spare_gates {
  sg13g2_inv_1 2  sg13g2_nand2_1 2  sg13g2_nor2_1 2  sg13g2_a21oi_1 1  sg13g2_o21ai_1 1
  sg13g2_a22oi_1 1  sg13g2_mux2_1 1  sg13g2_xor2_1 1  sg13g2_buf_2 1  sg13g2_dlygate4sd3_1 1
}
set spare_flop sg13g2_sdfrbpq_1
set spare_flop_count 2
set spare_tie_low sg13g2_tielo
set spare_tie_high sg13g2_tiehi
set spare_tie_fanout 8
set spare_pitch 240.0
set spare_row_width 34.0

# Clock tree and repair
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer sg13g2_buf_16
set clock_cluster_size 8
set clock_cluster_diameter 60
set clock_max_skew 0.2
# The partition's timing model carries no derates; flat timing applies the constraints' to its tree
set model_clock_derates {slow 1.05 fast 0.95}
set partition_delay_cell sg13g2_buf_16
set partition_delay_limit 8
set setup_margin 0.05
# Sign-off extracts the slow corner at 1.12 times the nominal capacitance that the flow extracts, and long
# band wires at partition outputs sit near their limit, so slew and capacitance are repaired with margin (%)
set design_margin 20
set hold_margin 0.1

# Antennas and routing
set antenna_cell sg13g2_antennanp
set antenna_margin 30
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
