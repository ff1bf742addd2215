// Channel configuration: pin registers, the active copies per stream and frame boundaries
//
// A commit marks the pin set pending, and each stream's copy loads when that stream is outside
// a frame (input, drain and output). A frame that starts on the edge that would load its copy
// keeps the old copy to its boundary, so the input never waits for a load. A change of enable,
// stream mode or input select loads everything at once, only when both streams are outside a frame.
// An abort flushes the channel and lets a pending set load at once.
module chan_config (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             cfg_enable,
  input  logic             cfg_two_stream,
  input  logic [1:0]       cfg_in_select,
  input  logic [11:0]      cfg_in_width,
  input  logic [11:0]      cfg_in_height,
  input  logic [13:0]      cfg_out_width,
  input  logic [11:0]      cfg_out_height,
  input  logic [18:0]      cfg_h_step,
  input  logic [16:0]      cfg_h_step_inv,
  input  logic [18:0]      cfg_v_step,
  input  logic [3:0]       cfg_peak_gain,
  input  logic [7:0]       cfg_peak_core,
  input  logic [9:0]       cfg_peak_steep,
  input  logic [11:0]      cfg_peak_weight,
  input  logic             cfg_commit,
  input  logic             cfg_abort,
  input  logic [1:0]       frame_start,
  input  logic [1:0]       frame_taking,
  input  logic [1:0]       input_end,
  input  logic [1:0]       last_line_start,
  input  logic [1:0]       frame_done,
  input  logic             line_error,
  output logic             act_enable,
  output logic             act_two_stream,
  output logic             act_in_tag,
  output logic [1:0][11:0] act_in_width,
  output logic [1:0][11:0] act_in_height,
  output logic [1:0][13:0] act_out_width,
  output logic [1:0][11:0] act_out_height,
  output logic [1:0][18:0] act_h_step,
  output logic [1:0][16:0] act_h_step_inv,
  output logic [1:0][18:0] act_v_step,
  output logic [1:0][3:0]  act_peak_gain,
  output logic [1:0][7:0]  act_peak_core,
  output logic [1:0][9:0]  act_peak_steep,
  output logic [1:0][11:0] act_peak_weight,
  output logic [1:0]       frame_allowed,
  output logic [1:0]       frame_park,
  output logic             flush,
  output logic             access_allowed,
  output logic             stat_pending,
  output logic             stat_idle,
  output logic             stat_enabled,
  output logic [1:0]       stat_in_select,
  output logic             stat_in_tag,
  output logic             stat_line_error
);

  logic        pin_enable;
  logic        pin_two_stream;
  logic [1:0]  pin_in_select;
  logic [11:0] pin_in_width;
  logic [11:0] pin_in_height;
  logic [13:0] pin_out_width;
  logic [11:0] pin_out_height;
  logic [18:0] pin_h_step;
  logic [16:0] pin_h_step_inv;
  logic [18:0] pin_v_step;
  logic [3:0]  pin_peak_gain;
  logic [7:0]  pin_peak_core;
  logic [9:0]  pin_peak_steep;
  logic [11:0] pin_peak_weight;
  logic        pin_commit;

  logic [1:0]  act_in_select;
  logic        pending;
  logic [1:0]  loaded;
  logic [1:0]  busy_input;
  logic [1:0]  busy_output;
  logic [1:0]  stream_free;
  logic        all_free;
  logic        wide_change;
  logic        load_all;
  logic [1:0]  load_stream;
  logic [1:0]  load_copy;
  logic [1:0]  loaded_next;
  logic [1:0]  want_load;

  // pin registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_enable <= 1'b0;
      pin_two_stream <= 1'b0;
      pin_in_select <= 2'd0;
      pin_in_width <= 12'd0;
      pin_in_height <= 12'd0;
      pin_out_width <= 14'd0;
      pin_out_height <= 12'd0;
      pin_h_step <= 19'd0;
      pin_h_step_inv <= 17'd0;
      pin_v_step <= 19'd0;
      pin_peak_gain <= 4'd0;
      pin_peak_core <= 8'd0;
      pin_peak_steep <= 10'd0;
      pin_peak_weight <= 12'd0;
      pin_commit <= 1'b0;
      flush <= 1'b0;
      stat_line_error <= 1'b0;
    end else begin
      pin_enable <= cfg_enable;
      pin_two_stream <= cfg_two_stream;
      pin_in_select <= cfg_in_select;
      pin_in_width <= cfg_in_width;
      pin_in_height <= cfg_in_height;
      pin_out_width <= cfg_out_width;
      pin_out_height <= cfg_out_height;
      pin_h_step <= cfg_h_step;
      pin_h_step_inv <= cfg_h_step_inv;
      pin_v_step <= cfg_v_step;
      pin_peak_gain <= cfg_peak_gain;
      pin_peak_core <= cfg_peak_core;
      pin_peak_steep <= cfg_peak_steep;
      pin_peak_weight <= cfg_peak_weight;
      pin_commit <= cfg_commit;
      flush <= cfg_abort;
      stat_line_error <= line_error;
    end
  end

  // streams inside a frame
  // Event pulses arrive a cycle after their event, so a stream with a pulse in flight
  // counts as busy.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_input <= 2'd0;
      busy_output <= 2'd0;
    end else if (flush) begin
      busy_input <= 2'd0;
      busy_output <= 2'd0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (input_end[s]) begin
          busy_input[s] <= 1'b0;
        end else if (frame_start[s]) begin
          busy_input[s] <= 1'b1;
        end
        if (frame_done[s]) begin
          busy_output[s] <= 1'b0;
        end else if (last_line_start[s]) begin
          busy_output[s] <= 1'b1;
        end
      end
    end
  end

  assign stream_free = ~busy_input & ~busy_output & ~frame_start & ~last_line_start;
  assign all_free = &stream_free;

  // loads
  assign wide_change = (pin_enable != act_enable) | (pin_two_stream != act_two_stream) | (pin_in_select != act_in_select);
  assign want_load = {2{pending}} & ~loaded;
  assign load_all = pending & ~flush & all_free & ~frame_taking[0] & ~frame_taking[1];

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      load_stream[s] = want_load[s] & ~flush & act_two_stream & ~wide_change & stream_free[s] & ~frame_taking[s];
    end
  end

  assign load_copy = {2{load_all}} | load_stream;
  assign loaded_next = loaded | load_copy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      loaded <= 2'd0;
    end else if (pending & (loaded_next == 2'b11)) begin
      pending <= pin_commit;
      loaded <= 2'd0;
    end else begin
      pending <= pending | pin_commit;
      loaded <= loaded_next;
    end
  end

  // frame permission
  // A stream that waits for the other one before a change of enable, mode or input select
  // drops its new frames instead of holding the input.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_allowed <= 2'd0;
      frame_park <= 2'd0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        frame_allowed[s] <= stream_free[s] & ~(want_load[s] & ~load_copy[s]) & ~flush;
        frame_park[s] <= want_load[s] & act_two_stream & wide_change & stream_free[s] & ~stream_free[1 - s];
      end
    end
  end

  // channel-wide fields
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      act_enable <= 1'b0;
      act_two_stream <= 1'b0;
      act_in_select <= 2'd0;
      act_in_tag <= 1'b0;
    end else if (load_all) begin
      act_enable <= pin_enable;
      act_two_stream <= pin_two_stream;
      act_in_select <= pin_in_select;
      act_in_tag <= act_in_tag ^ (pin_in_select != act_in_select);
    end
  end

  // stream copies, clock gated
  for (genvar s = 0; s < 2; s++) begin : g_copy
    logic         copy_clk;
    logic [11:0]  copy_in_width;
    logic [11:0]  copy_in_height;
    logic [13:0]  copy_out_width;
    logic [11:0]  copy_out_height;
    logic [18:0]  copy_h_step;
    logic [16:0]  copy_h_step_inv;
    logic [18:0]  copy_v_step;
    logic [3:0]   copy_peak_gain;
    logic [7:0]   copy_peak_core;
    logic [9:0]   copy_peak_steep;
    logic [11:0]  copy_peak_weight;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (load_copy[s]),
      .test_enable (scan_en),
      .gated_clk   (copy_clk)
    );

    always_ff @(posedge copy_clk or negedge rst_n) begin
      if (!rst_n) begin
        copy_in_width <= 12'd0;
        copy_in_height <= 12'd0;
        copy_out_width <= 14'd0;
        copy_out_height <= 12'd0;
        copy_h_step <= 19'd0;
        copy_h_step_inv <= 17'd0;
        copy_v_step <= 19'd0;
        copy_peak_gain <= 4'd0;
        copy_peak_core <= 8'd0;
        copy_peak_steep <= 10'd0;
        copy_peak_weight <= 12'd0;
      end else begin
        copy_in_width <= pin_in_width;
        copy_in_height <= pin_in_height;
        copy_out_width <= pin_out_width;
        copy_out_height <= pin_out_height;
        copy_h_step <= pin_h_step;
        copy_h_step_inv <= pin_h_step_inv;
        copy_v_step <= pin_v_step;
        copy_peak_gain <= pin_peak_gain;
        copy_peak_core <= pin_peak_core;
        copy_peak_steep <= pin_peak_steep;
        copy_peak_weight <= pin_peak_weight;
      end
    end

    assign act_in_width[s] = copy_in_width;
    assign act_in_height[s] = copy_in_height;
    assign act_out_width[s] = copy_out_width;
    assign act_out_height[s] = copy_out_height;
    assign act_h_step[s] = copy_h_step;
    assign act_h_step_inv[s] = copy_h_step_inv;
    assign act_v_step[s] = copy_v_step;
    assign act_peak_gain[s] = copy_peak_gain;
    assign act_peak_core[s] = copy_peak_core;
    assign act_peak_steep[s] = copy_peak_steep;
    assign act_peak_weight[s] = copy_peak_weight;
  end

  // status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_idle <= 1'b0;
      access_allowed <= 1'b0;
    end else begin
      stat_idle <= all_free;
      access_allowed <= ~act_enable & all_free;
    end
  end

  assign stat_pending = pending;
  assign stat_enabled = act_enable;
  assign stat_in_select = act_in_select;
  assign stat_in_tag = act_in_tag;

endmodule
