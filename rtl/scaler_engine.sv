// Four-channel video scaling and peaking engine, top level
//
// The top holds the register port and its crossing into the core domain, the
// register file, the stream router and the four channel partitions. Both
// resets are released through their own synchronizer, which scan_mode
// bypasses. Scan chains 0 to 2 belong to the top's own logic and are stitched
// by the layout flow, so their outputs are tied low here.
module scaler_engine (
  input  logic        clk_core,
  input  logic        clk_reg,
  input  logic        rst_core_n,
  input  logic        rst_reg_n,

  // video in 0
  input  logic        vin0_valid,
  input  logic        vin0_sof,
  input  logic        vin0_eol,
  input  logic        vin0_stream,
  input  logic [19:0] vin0_data,
  output logic        vin0_ready,
  // video in 1
  input  logic        vin1_valid,
  input  logic        vin1_sof,
  input  logic        vin1_eol,
  input  logic        vin1_stream,
  input  logic [19:0] vin1_data,
  output logic        vin1_ready,
  // video in 2
  input  logic        vin2_valid,
  input  logic        vin2_sof,
  input  logic        vin2_eol,
  input  logic        vin2_stream,
  input  logic [19:0] vin2_data,
  output logic        vin2_ready,
  // video in 3
  input  logic        vin3_valid,
  input  logic        vin3_sof,
  input  logic        vin3_eol,
  input  logic        vin3_stream,
  input  logic [19:0] vin3_data,
  output logic        vin3_ready,
  // video out 0
  output logic        vout0_valid,
  output logic        vout0_sof,
  output logic        vout0_eol,
  output logic        vout0_stream,
  output logic [19:0] vout0_data,
  input  logic        vout0_ready,
  // video out 1
  output logic        vout1_valid,
  output logic        vout1_sof,
  output logic        vout1_eol,
  output logic        vout1_stream,
  output logic [19:0] vout1_data,
  input  logic        vout1_ready,
  // video out 2
  output logic        vout2_valid,
  output logic        vout2_sof,
  output logic        vout2_eol,
  output logic        vout2_stream,
  output logic [19:0] vout2_data,
  input  logic        vout2_ready,
  // video out 3
  output logic        vout3_valid,
  output logic        vout3_sof,
  output logic        vout3_eol,
  output logic        vout3_stream,
  output logic [19:0] vout3_data,
  input  logic        vout3_ready,

  // register port
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // scan
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [18:0] scan_in,
  output logic [18:0] scan_out
);

  logic             core_rst_n;
  logic             reg_rst_n;

  logic             port_ready;
  logic             port_start;
  logic             port_write;
  logic [15:2]      port_address;
  logic [31:0]      port_wdata;
  logic             port_acknowledge;
  logic             port_taken;
  logic [31:0]      port_rdata;

  logic             access_start;
  logic             access_write;
  logic [15:2]      access_address;
  logic [31:0]      access_wdata;
  logic             access_done;
  logic [31:0]      access_rdata;

  logic [3:0]       cfg_enable;
  logic [3:0]       cfg_two_stream;
  logic [3:0][1:0]  cfg_in_select;
  logic [3:0][11:0] cfg_in_width;
  logic [3:0][11:0] cfg_in_height;
  logic [3:0][13:0] cfg_out_width;
  logic [3:0][11:0] cfg_out_height;
  logic [3:0][18:0] cfg_h_step;
  logic [3:0][16:0] cfg_h_step_inv;
  logic [3:0][18:0] cfg_v_step;
  logic [3:0][3:0]  cfg_peak_gain;
  logic [3:0][7:0]  cfg_peak_core;
  logic [3:0][9:0]  cfg_peak_steep;
  logic [3:0][11:0] cfg_peak_weight;
  logic [3:0]       cfg_commit;
  logic [3:0]       cfg_abort;

  logic [3:0]       stat_pending;
  logic [3:0]       stat_idle;
  logic [3:0]       stat_enabled;
  logic [3:0]       stat_in_tag;
  logic [3:0]       stat_line_error;
  logic [3:0][1:0]  stat_in_select;

  logic [3:0]       coef_req;
  logic             coef_write;
  logic [5:0]       coef_addr;
  logic [63:0]      coef_wdata;
  logic [3:0]       coef_ack;
  logic [3:0]       coef_refused;
  logic [3:0][63:0] coef_rdata;

  logic [3:0][1:0]  out_select_channel;
  logic [3:0]       out_select_enable;
  logic [3:0]       out_select_write;
  logic [3:0]       out_switch_pending;

  logic [3:0]       in_valid;
  logic [3:0]       in_sof;
  logic [3:0]       in_eol;
  logic [3:0]       in_stream;
  logic [3:0][19:0] in_data;
  logic [3:0]       in_ready;
  logic [3:0]       out_valid;
  logic [3:0]       out_sof;
  logic [3:0]       out_eol;
  logic [3:0]       out_stream;
  logic [3:0][19:0] out_data;
  logic [3:0]       out_ready;

  logic [3:0]       channel_in_valid;
  logic [3:0]       channel_in_sof;
  logic [3:0]       channel_in_eol;
  logic [3:0]       channel_in_stream;
  logic [3:0]       channel_in_tag;
  logic [3:0][19:0] channel_in_data;
  logic [3:0]       channel_in_ready;
  logic [3:0]       channel_out_valid;
  logic [3:0]       channel_out_sof;
  logic [3:0]       channel_out_eol;
  logic [3:0]       channel_out_stream;
  logic [3:0][19:0] channel_out_data;
  logic [3:0]       channel_out_ready;

  // Reset synchronizers
  reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_n)
  );

  reset_sync u_reg_reset (
    .clk       (clk_reg),
    .rst_in_n  (rst_reg_n),
    .scan_mode (scan_mode),
    .rst_out_n (reg_rst_n)
  );

  // Register path
  reg_port u_reg_port (
    .clk               (clk_reg),
    .rst_n             (reg_rst_n),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr[15:2]),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .cross_ready       (port_ready),
    .cross_start       (port_start),
    .cross_write       (port_write),
    .cross_address     (port_address),
    .cross_wdata       (port_wdata),
    .cross_acknowledge (port_acknowledge),
    .cross_taken       (port_taken),
    .cross_rdata       (port_rdata)
  );

  reg_crossing u_reg_crossing (
    .clk_reg          (clk_reg),
    .rst_reg_n        (reg_rst_n),
    .port_ready       (port_ready),
    .port_start       (port_start),
    .port_write       (port_write),
    .port_address     (port_address),
    .port_wdata       (port_wdata),
    .port_acknowledge (port_acknowledge),
    .port_taken       (port_taken),
    .port_rdata       (port_rdata),
    .clk_core         (clk_core),
    .rst_core_n       (core_rst_n),
    .access_start     (access_start),
    .access_write     (access_write),
    .access_address   (access_address),
    .access_wdata     (access_wdata),
    .access_done      (access_done),
    .access_rdata     (access_rdata)
  );

  reg_file u_reg_file (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .access_start       (access_start),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_wdata       (access_wdata),
    .access_done        (access_done),
    .access_rdata       (access_rdata),
    .cfg_enable         (cfg_enable),
    .cfg_two_stream     (cfg_two_stream),
    .cfg_in_select      (cfg_in_select),
    .cfg_in_width       (cfg_in_width),
    .cfg_in_height      (cfg_in_height),
    .cfg_out_width      (cfg_out_width),
    .cfg_out_height     (cfg_out_height),
    .cfg_h_step         (cfg_h_step),
    .cfg_h_step_inv     (cfg_h_step_inv),
    .cfg_v_step         (cfg_v_step),
    .cfg_peak_gain      (cfg_peak_gain),
    .cfg_peak_core      (cfg_peak_core),
    .cfg_peak_steep     (cfg_peak_steep),
    .cfg_peak_weight    (cfg_peak_weight),
    .cfg_commit         (cfg_commit),
    .cfg_abort          (cfg_abort),
    .stat_pending       (stat_pending),
    .stat_idle          (stat_idle),
    .stat_enabled       (stat_enabled),
    .stat_line_error    (stat_line_error),
    .coef_req           (coef_req),
    .coef_write         (coef_write),
    .coef_addr          (coef_addr),
    .coef_wdata         (coef_wdata),
    .coef_ack           (coef_ack),
    .coef_refused       (coef_refused),
    .coef_rdata         (coef_rdata),
    .out_select_channel (out_select_channel),
    .out_select_enable  (out_select_enable),
    .out_select_write   (out_select_write),
    .out_switch_pending (out_switch_pending)
  );

  // Video ports
  assign in_valid[0]  = vin0_valid;
  assign in_sof[0]    = vin0_sof;
  assign in_eol[0]    = vin0_eol;
  assign in_stream[0] = vin0_stream;
  assign in_data[0]   = vin0_data;
  assign vin0_ready   = in_ready[0];
  assign in_valid[1]  = vin1_valid;
  assign in_sof[1]    = vin1_sof;
  assign in_eol[1]    = vin1_eol;
  assign in_stream[1] = vin1_stream;
  assign in_data[1]   = vin1_data;
  assign vin1_ready   = in_ready[1];
  assign in_valid[2]  = vin2_valid;
  assign in_sof[2]    = vin2_sof;
  assign in_eol[2]    = vin2_eol;
  assign in_stream[2] = vin2_stream;
  assign in_data[2]   = vin2_data;
  assign vin2_ready   = in_ready[2];
  assign in_valid[3]  = vin3_valid;
  assign in_sof[3]    = vin3_sof;
  assign in_eol[3]    = vin3_eol;
  assign in_stream[3] = vin3_stream;
  assign in_data[3]   = vin3_data;
  assign vin3_ready   = in_ready[3];

  assign vout0_valid  = out_valid[0];
  assign vout0_sof    = out_sof[0];
  assign vout0_eol    = out_eol[0];
  assign vout0_stream = out_stream[0];
  assign vout0_data   = out_data[0];
  assign out_ready[0] = vout0_ready;
  assign vout1_valid  = out_valid[1];
  assign vout1_sof    = out_sof[1];
  assign vout1_eol    = out_eol[1];
  assign vout1_stream = out_stream[1];
  assign vout1_data   = out_data[1];
  assign out_ready[1] = vout1_ready;
  assign vout2_valid  = out_valid[2];
  assign vout2_sof    = out_sof[2];
  assign vout2_eol    = out_eol[2];
  assign vout2_stream = out_stream[2];
  assign vout2_data   = out_data[2];
  assign out_ready[2] = vout2_ready;
  assign vout3_valid  = out_valid[3];
  assign vout3_sof    = out_sof[3];
  assign vout3_eol    = out_eol[3];
  assign vout3_stream = out_stream[3];
  assign vout3_data   = out_data[3];
  assign out_ready[3] = vout3_ready;

  stream_router u_stream_router (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .in_valid           (in_valid),
    .in_sof             (in_sof),
    .in_eol             (in_eol),
    .in_stream          (in_stream),
    .in_data            (in_data),
    .in_ready           (in_ready),
    .out_valid          (out_valid),
    .out_sof            (out_sof),
    .out_eol            (out_eol),
    .out_stream         (out_stream),
    .out_data           (out_data),
    .out_ready          (out_ready),
    .channel_in_valid   (channel_in_valid),
    .channel_in_sof     (channel_in_sof),
    .channel_in_eol     (channel_in_eol),
    .channel_in_stream  (channel_in_stream),
    .channel_in_tag     (channel_in_tag),
    .channel_in_data    (channel_in_data),
    .channel_in_ready   (channel_in_ready),
    .channel_out_valid  (channel_out_valid),
    .channel_out_sof    (channel_out_sof),
    .channel_out_eol    (channel_out_eol),
    .channel_out_stream (channel_out_stream),
    .channel_out_data   (channel_out_data),
    .channel_out_ready  (channel_out_ready),
    .channel_enabled    (stat_enabled),
    .channel_idle       (stat_idle),
    .channel_select     (stat_in_select),
    .channel_tag        (stat_in_tag),
    .out_select_channel (out_select_channel),
    .out_select_enable  (out_select_enable),
    .out_select_write   (out_select_write),
    .out_switch_pending (out_switch_pending)
  );

  // Channels
  scaler_channel u_channel0 (
    .clk_core        (clk_core),
    .rst_core_n      (core_rst_n),
    .vin_valid       (channel_in_valid[0]),
    .vin_sof         (channel_in_sof[0]),
    .vin_eol         (channel_in_eol[0]),
    .vin_stream      (channel_in_stream[0]),
    .vin_tag         (channel_in_tag[0]),
    .vin_data        (channel_in_data[0]),
    .vin_ready       (channel_in_ready[0]),
    .vout_valid      (channel_out_valid[0]),
    .vout_sof        (channel_out_sof[0]),
    .vout_eol        (channel_out_eol[0]),
    .vout_stream     (channel_out_stream[0]),
    .vout_data       (channel_out_data[0]),
    .vout_ready      (channel_out_ready[0]),
    .cfg_enable      (cfg_enable[0]),
    .cfg_two_stream  (cfg_two_stream[0]),
    .cfg_in_select   (cfg_in_select[0]),
    .cfg_in_width    (cfg_in_width[0]),
    .cfg_in_height   (cfg_in_height[0]),
    .cfg_out_width   (cfg_out_width[0]),
    .cfg_out_height  (cfg_out_height[0]),
    .cfg_h_step      (cfg_h_step[0]),
    .cfg_h_step_inv  (cfg_h_step_inv[0]),
    .cfg_v_step      (cfg_v_step[0]),
    .cfg_peak_gain   (cfg_peak_gain[0]),
    .cfg_peak_core   (cfg_peak_core[0]),
    .cfg_peak_steep  (cfg_peak_steep[0]),
    .cfg_peak_weight (cfg_peak_weight[0]),
    .cfg_commit      (cfg_commit[0]),
    .cfg_abort       (cfg_abort[0]),
    .stat_pending    (stat_pending[0]),
    .stat_idle       (stat_idle[0]),
    .stat_enabled    (stat_enabled[0]),
    .stat_in_tag     (stat_in_tag[0]),
    .stat_line_error (stat_line_error[0]),
    .stat_in_select  (stat_in_select[0]),
    .coef_req        (coef_req[0]),
    .coef_write      (coef_write),
    .coef_addr       (coef_addr),
    .coef_wdata      (coef_wdata),
    .coef_ack        (coef_ack[0]),
    .coef_refused    (coef_refused[0]),
    .coef_rdata      (coef_rdata[0]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[6:3]),
    .scan_out        (scan_out[6:3])
  );

  scaler_channel u_channel1 (
    .clk_core        (clk_core),
    .rst_core_n      (core_rst_n),
    .vin_valid       (channel_in_valid[1]),
    .vin_sof         (channel_in_sof[1]),
    .vin_eol         (channel_in_eol[1]),
    .vin_stream      (channel_in_stream[1]),
    .vin_tag         (channel_in_tag[1]),
    .vin_data        (channel_in_data[1]),
    .vin_ready       (channel_in_ready[1]),
    .vout_valid      (channel_out_valid[1]),
    .vout_sof        (channel_out_sof[1]),
    .vout_eol        (channel_out_eol[1]),
    .vout_stream     (channel_out_stream[1]),
    .vout_data       (channel_out_data[1]),
    .vout_ready      (channel_out_ready[1]),
    .cfg_enable      (cfg_enable[1]),
    .cfg_two_stream  (cfg_two_stream[1]),
    .cfg_in_select   (cfg_in_select[1]),
    .cfg_in_width    (cfg_in_width[1]),
    .cfg_in_height   (cfg_in_height[1]),
    .cfg_out_width   (cfg_out_width[1]),
    .cfg_out_height  (cfg_out_height[1]),
    .cfg_h_step      (cfg_h_step[1]),
    .cfg_h_step_inv  (cfg_h_step_inv[1]),
    .cfg_v_step      (cfg_v_step[1]),
    .cfg_peak_gain   (cfg_peak_gain[1]),
    .cfg_peak_core   (cfg_peak_core[1]),
    .cfg_peak_steep  (cfg_peak_steep[1]),
    .cfg_peak_weight (cfg_peak_weight[1]),
    .cfg_commit      (cfg_commit[1]),
    .cfg_abort       (cfg_abort[1]),
    .stat_pending    (stat_pending[1]),
    .stat_idle       (stat_idle[1]),
    .stat_enabled    (stat_enabled[1]),
    .stat_in_tag     (stat_in_tag[1]),
    .stat_line_error (stat_line_error[1]),
    .stat_in_select  (stat_in_select[1]),
    .coef_req        (coef_req[1]),
    .coef_write      (coef_write),
    .coef_addr       (coef_addr),
    .coef_wdata      (coef_wdata),
    .coef_ack        (coef_ack[1]),
    .coef_refused    (coef_refused[1]),
    .coef_rdata      (coef_rdata[1]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[10:7]),
    .scan_out        (scan_out[10:7])
  );

  scaler_channel u_channel2 (
    .clk_core        (clk_core),
    .rst_core_n      (core_rst_n),
    .vin_valid       (channel_in_valid[2]),
    .vin_sof         (channel_in_sof[2]),
    .vin_eol         (channel_in_eol[2]),
    .vin_stream      (channel_in_stream[2]),
    .vin_tag         (channel_in_tag[2]),
    .vin_data        (channel_in_data[2]),
    .vin_ready       (channel_in_ready[2]),
    .vout_valid      (channel_out_valid[2]),
    .vout_sof        (channel_out_sof[2]),
    .vout_eol        (channel_out_eol[2]),
    .vout_stream     (channel_out_stream[2]),
    .vout_data       (channel_out_data[2]),
    .vout_ready      (channel_out_ready[2]),
    .cfg_enable      (cfg_enable[2]),
    .cfg_two_stream  (cfg_two_stream[2]),
    .cfg_in_select   (cfg_in_select[2]),
    .cfg_in_width    (cfg_in_width[2]),
    .cfg_in_height   (cfg_in_height[2]),
    .cfg_out_width   (cfg_out_width[2]),
    .cfg_out_height  (cfg_out_height[2]),
    .cfg_h_step      (cfg_h_step[2]),
    .cfg_h_step_inv  (cfg_h_step_inv[2]),
    .cfg_v_step      (cfg_v_step[2]),
    .cfg_peak_gain   (cfg_peak_gain[2]),
    .cfg_peak_core   (cfg_peak_core[2]),
    .cfg_peak_steep  (cfg_peak_steep[2]),
    .cfg_peak_weight (cfg_peak_weight[2]),
    .cfg_commit      (cfg_commit[2]),
    .cfg_abort       (cfg_abort[2]),
    .stat_pending    (stat_pending[2]),
    .stat_idle       (stat_idle[2]),
    .stat_enabled    (stat_enabled[2]),
    .stat_in_tag     (stat_in_tag[2]),
    .stat_line_error (stat_line_error[2]),
    .stat_in_select  (stat_in_select[2]),
    .coef_req        (coef_req[2]),
    .coef_write      (coef_write),
    .coef_addr       (coef_addr),
    .coef_wdata      (coef_wdata),
    .coef_ack        (coef_ack[2]),
    .coef_refused    (coef_refused[2]),
    .coef_rdata      (coef_rdata[2]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[14:11]),
    .scan_out        (scan_out[14:11])
  );

  scaler_channel u_channel3 (
    .clk_core        (clk_core),
    .rst_core_n      (core_rst_n),
    .vin_valid       (channel_in_valid[3]),
    .vin_sof         (channel_in_sof[3]),
    .vin_eol         (channel_in_eol[3]),
    .vin_stream      (channel_in_stream[3]),
    .vin_tag         (channel_in_tag[3]),
    .vin_data        (channel_in_data[3]),
    .vin_ready       (channel_in_ready[3]),
    .vout_valid      (channel_out_valid[3]),
    .vout_sof        (channel_out_sof[3]),
    .vout_eol        (channel_out_eol[3]),
    .vout_stream     (channel_out_stream[3]),
    .vout_data       (channel_out_data[3]),
    .vout_ready      (channel_out_ready[3]),
    .cfg_enable      (cfg_enable[3]),
    .cfg_two_stream  (cfg_two_stream[3]),
    .cfg_in_select   (cfg_in_select[3]),
    .cfg_in_width    (cfg_in_width[3]),
    .cfg_in_height   (cfg_in_height[3]),
    .cfg_out_width   (cfg_out_width[3]),
    .cfg_out_height  (cfg_out_height[3]),
    .cfg_h_step      (cfg_h_step[3]),
    .cfg_h_step_inv  (cfg_h_step_inv[3]),
    .cfg_v_step      (cfg_v_step[3]),
    .cfg_peak_gain   (cfg_peak_gain[3]),
    .cfg_peak_core   (cfg_peak_core[3]),
    .cfg_peak_steep  (cfg_peak_steep[3]),
    .cfg_peak_weight (cfg_peak_weight[3]),
    .cfg_commit      (cfg_commit[3]),
    .cfg_abort       (cfg_abort[3]),
    .stat_pending    (stat_pending[3]),
    .stat_idle       (stat_idle[3]),
    .stat_enabled    (stat_enabled[3]),
    .stat_in_tag     (stat_in_tag[3]),
    .stat_line_error (stat_line_error[3]),
    .stat_in_select  (stat_in_select[3]),
    .coef_req        (coef_req[3]),
    .coef_write      (coef_write),
    .coef_addr       (coef_addr),
    .coef_wdata      (coef_wdata),
    .coef_ack        (coef_ack[3]),
    .coef_refused    (coef_refused[3]),
    .coef_rdata      (coef_rdata[3]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[18:15]),
    .scan_out        (scan_out[18:15])
  );

  // Chains 0 to 2 are stitched in layout
  assign scan_out[2:0] = 3'b000;

endmodule
