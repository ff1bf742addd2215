// Scaling channel partition: input, line store, vertical and horizontal
// filters, peaking and output, with its configuration and coefficient memory.
// Every net between the units carries the same name at both ends, so the
// units are connected by name.

// Tap count of the horizontal filter; a testbench may build other counts with a define
`ifndef SCALER_H_TAPS
`define SCALER_H_TAPS 3
`endif

module scaler_channel #(
  parameter int H_TAPS = `SCALER_H_TAPS
) (
  input  logic        clk_core,
  input  logic        rst_core_n,

  input  logic        vin_valid,
  output logic        vin_ready,
  input  logic [19:0] vin_data,
  input  logic        vin_sof,
  input  logic        vin_eol,
  input  logic        vin_stream,
  input  logic        vin_tag,

  output logic        vout_valid,
  input  logic        vout_ready,
  output logic [19:0] vout_data,
  output logic        vout_sof,
  output logic        vout_eol,
  output logic        vout_stream,

  input  logic        cfg_enable,
  input  logic        cfg_two_stream,
  input  logic [1:0]  cfg_in_select,
  input  logic [11:0] cfg_in_width,
  input  logic [11:0] cfg_in_height,
  input  logic [13:0] cfg_out_width,
  input  logic [11:0] cfg_out_height,
  input  logic [18:0] cfg_h_step,
  input  logic [16:0] cfg_h_step_inv,
  input  logic [18:0] cfg_v_step,
  input  logic [3:0]  cfg_peak_gain,
  input  logic [7:0]  cfg_peak_core,
  input  logic [9:0]  cfg_peak_steep,
  input  logic [11:0] cfg_peak_weight,
  input  logic        cfg_commit,
  input  logic        cfg_abort,

  output logic        stat_pending,
  output logic        stat_idle,
  output logic        stat_enabled,
  output logic        stat_in_tag,
  output logic        stat_line_error,
  output logic [1:0]  stat_in_select,

  input  logic        coef_req,
  input  logic        coef_write,
  input  logic [5:0]  coef_addr,
  input  logic [63:0] coef_wdata,
  output logic        coef_ack,
  output logic        coef_refused,
  output logic [63:0] coef_rdata,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  logic clk;
  logic rst_n;

  assign clk = clk_core;
  assign rst_n = rst_core_n;

  // Scan chains are stitched by the layout flow
  assign scan_out = 4'b0000;

  // Active configuration
  logic             act_enable;
  logic             act_two_stream;
  logic             act_in_tag;
  logic [1:0][11:0] act_in_width;
  logic [1:0][11:0] act_in_height;
  logic [1:0][13:0] act_out_width;
  logic [1:0][11:0] act_out_height;
  logic [1:0][18:0] act_h_step;
  logic [1:0][16:0] act_h_step_inv;
  logic [1:0][18:0] act_v_step;
  logic [1:0][3:0]  act_peak_gain;
  logic [1:0][7:0]  act_peak_core;
  logic [1:0][9:0]  act_peak_steep;
  logic [1:0][11:0] act_peak_weight;
  logic [1:0]       frame_allowed;
  logic [1:0]       frame_park;
  logic             flush;
  logic             access_allowed;

  // Frame events
  logic [1:0] frame_start;
  logic [1:0] frame_taking;
  logic [1:0] input_end;
  logic [1:0] last_line_start;
  logic [1:0] frame_done;
  logic [1:0] more_lines;
  logic       line_error;

  // Input pixels with their column address
  logic        ipix_valid;
  logic        ipix_ready;
  logic [19:0] ipix_data;
  logic        ipix_stream;
  logic [1:0]  ipix_bank;
  logic [8:0]  ipix_row;
  logic [12:0] ipix_line;
  logic        ipix_first_line;
  logic        ipix_line_first;
  logic        ipix_line_last;
  logic        ipix_drain;

  // Line-store taps
  logic [59:0] tap_word;
  logic [19:0] tap_live;

  // Transposed chroma reads of the stored lines
  logic [1:0]       cread_valid;
  logic [1:0][1:0]  cread_bank;
  logic [1:0][8:0]  cread_row;
  logic [3:0]       cread_free;
  logic [1:0][31:0] cread_word;
  logic        chroma_hold;

  // Output line starts for the transposed chroma
  logic        line_start;
  logic        line_start_stream;
  logic [4:0]  line_start_phase;
  logic [1:0]  line_start_tag;

  // Vertical coefficient word
  logic        vcoef_req;
  logic [4:0]  vcoef_phase;
  logic        vcoef_ack;
  logic [39:0] vcoef_word;

  // Vertically filtered pixels
  logic        vpix_valid;
  logic        vpix_ready;
  logic [9:0]  vpix_luma;
  logic [9:0]  vpix_chroma;
  logic        vpix_stream;
  logic        vpix_line_first;
  logic        vpix_line_last;
  logic        vpix_frame_first;
  logic        vpix_frame_last;

  // Horizontal coefficient reads
  logic        hcoef_read;
  logic [4:0]  hcoef_phase;
  logic        hcoef_hold;
  logic        bcoef_req;
  logic [4:0]  bcoef_phase;
  logic        bcoef_grant;
  logic [63:0] coef_data;
  logic [63:0] coef_word0;

  // Horizontally filtered pixels
  logic        hpix_valid;
  logic        hpix_ready;
  logic [9:0]  hpix_luma;
  logic [9:0]  hpix_chroma;
  logic        hpix_stream;
  logic        hpix_line_first;
  logic        hpix_line_last;
  logic        hpix_frame_first;
  logic        hpix_frame_last;

  // Peaked pixels
  logic        ppix_valid;
  logic        ppix_ready;
  logic [9:0]  ppix_luma;
  logic [9:0]  ppix_chroma;
  logic        ppix_stream;
  logic        ppix_line_first;
  logic        ppix_line_last;
  logic        ppix_frame_first;
  logic        ppix_frame_last;

  chan_config u_chan_config (.*);

  chan_input u_chan_input (.*);

  line_store u_line_store (.*);

  vert_filter u_vert_filter (.*);

  coef_store u_coef_store (.*);

  horiz_filter #(
    .H_TAPS (H_TAPS)
  ) u_horiz_filter (.*);

  peaking u_peaking (.*);

  chan_output u_chan_output (.*);

endmodule
