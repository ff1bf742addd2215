// Channel input and line store, joined by the row address, as the top of a proof
module row_remap_pair (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             flush,
  input  logic             vin_valid,
  output logic             vin_ready,
  input  logic [19:0]      vin_data,
  input  logic             vin_sof,
  input  logic             vin_eol,
  input  logic             vin_stream,
  input  logic             vin_tag,
  input  logic             act_enable,
  input  logic             act_two_stream,
  input  logic             act_in_tag,
  input  logic [1:0][11:0] act_in_width,
  input  logic [1:0][11:0] act_in_height,
  input  logic [1:0]       frame_allowed,
  input  logic [1:0]       frame_park,
  input  logic [1:0]       more_lines,
  output logic             ipix_valid,
  input  logic             ipix_ready,
  output logic [19:0]      ipix_data,
  output logic             ipix_stream,
  output logic [1:0]       ipix_bank,
  output logic [12:0]      ipix_line,
  output logic             ipix_first_line,
  output logic             ipix_line_first,
  output logic             ipix_line_last,
  output logic             ipix_drain,
  output logic [1:0]       frame_start,
  output logic [1:0]       input_end,
  output logic             line_error,
  input  logic             advance,
  output logic [59:0]      tap_word,
  output logic [19:0]      tap_live
);
  logic [8:0] ipix_row;
  chan_input u_chan_input (.*);
  line_store u_line_store (.*);
endmodule
