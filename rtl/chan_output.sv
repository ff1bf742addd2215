// Pin skid stage of the channel output and the frame-done events
module chan_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,

  input  logic        ppix_valid,
  output logic        ppix_ready,
  input  logic [9:0]  ppix_luma,
  input  logic [9:0]  ppix_chroma,
  input  logic        ppix_stream,
  input  logic        ppix_line_first,
  input  logic        ppix_line_last,
  input  logic        ppix_frame_first,
  input  logic        ppix_frame_last,

  output logic        vout_valid,
  input  logic        vout_ready,
  output logic [19:0] vout_data,
  output logic        vout_sof,
  output logic        vout_eol,
  output logic        vout_stream,

  output logic [1:0]  frame_done
);

  typedef struct packed {
    logic [19:0] data;
    logic        sof;
    logic        eol;
    logic        stream;
    logic        frame_end;
  } beat_t;

  beat_t incoming;
  beat_t main_beat;
  beat_t skid_beat;
  logic  skid_valid;
  logic  taken;
  logic  accept;
  logic  main_free;

  assign incoming.data = {ppix_chroma, ppix_luma};
  assign incoming.sof = ppix_line_first & ppix_frame_first;
  assign incoming.eol = ppix_line_last;
  assign incoming.stream = ppix_stream;
  assign incoming.frame_end = ppix_line_last & ppix_frame_last;

  assign taken = vout_valid & vout_ready;
  assign accept = ppix_valid & ppix_ready;
  assign main_free = ~vout_valid | taken;
  assign ppix_ready = ~skid_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vout_valid <= 1'b0;
      skid_valid <= 1'b0;
      frame_done <= 2'b00;
    end else if (flush) begin
      vout_valid <= 1'b0;
      skid_valid <= 1'b0;
      frame_done <= 2'b00;
    end else begin
      if (main_free) begin
        vout_valid <= skid_valid | accept;
        skid_valid <= skid_valid & accept;
      end else if (accept) begin
        skid_valid <= 1'b1;
      end
      frame_done[0] <= taken & main_beat.frame_end & ~main_beat.stream;
      frame_done[1] <= taken & main_beat.frame_end & main_beat.stream;
    end
  end

  always_ff @(posedge clk) begin
    if (main_free) begin
      main_beat <= skid_valid ? skid_beat : incoming;
      if (skid_valid & accept) begin
        skid_beat <= incoming;
      end
    end else if (accept) begin
      skid_beat <= incoming;
    end
  end

  assign vout_data = main_beat.data;
  assign vout_sof = main_beat.sof;
  assign vout_eol = main_beat.eol;
  assign vout_stream = main_beat.stream;

endmodule
