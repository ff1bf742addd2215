# Scaling channel partition

set block_name scaler_channel
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
set block_lefs {}
set block_libs {}

# Floorplan
set site CoreSite
set utilization 0.52
# The outline froze at RTL freeze, sized at the utilization above (1,029.6 x 1,515.78 um); the core keeps it
set frozen_core_height 1508.22
set macro_halo 40.0
set east_column_width 200.0
set die_margin 2.0
set line_store_master RM_IHPSG13_1P_512x64_c2_bm_bist
set coefficient_master RM_IHPSG13_1P_64x64_c2_bm_bist
set line_store_pattern {*u_line_store*u_bank[0-3]*}
set coefficient_pattern {*u_coef_store*u_memory*}
set logic_strip_height 60.0
set gcell_size 7.2
set gcell_edge_offset 1.0

# Pins, all on the south edge, west to east
set pin_layer Metal2
set pin_groups {
  video_in      {vin_*}
  configuration {cfg_*}
  status        {stat_*}
  scan          {scan_*}
  reset         {rst_core_n}
  coefficients  {coef_*}
  video_out     {vout_*}
}
set clock_port clk_core

# Power grid
set supply_nets {VDD VSS}
set rail_width 0.44
set topmetal1_width 2.2
set topmetal1_pitch 75.6
set sram_metal5_width 2.0
set sram_metal5_pitch 16.0

# Scan
set scan_twins {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}
set scan_chains 4
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_band 20000
set flow_free_ports {scan_en scan_mode}
set flow_free_port_delay 5.0
set synchronizer_first_stage {(^|[./])stage1(\$|_reg|$)}

# Placement
set place_density 0.60
set min_signal_layer Metal2
set max_signal_layer Metal5
set min_clock_layer Metal2
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set port_buffer sg13g2_buf_2
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*}

# Spare clusters: the logic's own gate kinds, a delay cell for hold and two scan flops, one row each on a 190 um grid
set spare_prefix spare
set spare_gates {
  sg13g2_inv_1 2  sg13g2_nand2_1 2  sg13g2_nor2_1 2  sg13g2_a21oi_1 1  sg13g2_o21ai_1 1
  sg13g2_a22oi_1 1  sg13g2_xor2_1 1  sg13g2_buf_2 1  sg13g2_dlygate4sd3_1 1
}
set spare_flop sg13g2_sdfrbpq_1
set spare_flop_count 2
set spare_tie_low sg13g2_tielo
set spare_tie_high sg13g2_tiehi
set spare_tie_fanout 8
set spare_pitch 190.0
set spare_row_width 75.0

# Clock tree and repair
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer sg13g2_buf_16
set clock_cluster_size 8
set clock_cluster_diameter 200
set clock_max_skew 0.2
set clock_gate_pattern *slgcp*
set clock_spread_limit 0.3
set setup_margin 0.05
set hold_margin 0.1
set routed_hold_margin 0.05
set slew_margin 10
set capacitance_margin 10

# Routing
set antenna_cell sg13g2_antennanp
set antenna_margin 30
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Hand-off views
set view_macro_corners {slow_1p08V_125C slow_1p08V_125C fast_1p32V_m40C fast_1p32V_m55C typ_1p20V_25C typ_1p20V_25C}
