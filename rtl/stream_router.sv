// Video routing between the engine's ports and the four channels
//
// Every register stage here is a two-entry skid stage with a registered
// ready: a port stage per video input, a crossbar stage per channel input, a
// crossbar stage per channel output and a port stage per video output, so a
// pixel spends exactly two cycles on each side. The input crossbar copies an
// input's pixel to every enabled channel that selects it, in the same cycle
// for all of them, and stamps each copy with that channel's switch tag. The
// output crossbar follows each output's attach and detach rules at frame
// starts, and a channel that no attached output takes is drained.
module stream_router (
  input  logic             clk,
  input  logic             rst_n,

  // video input ports
  input  logic [3:0]       in_valid,
  input  logic [3:0]       in_sof,
  input  logic [3:0]       in_eol,
  input  logic [3:0]       in_stream,
  input  logic [3:0][19:0] in_data,
  output logic [3:0]       in_ready,

  // video output ports
  output logic [3:0]       out_valid,
  output logic [3:0]       out_sof,
  output logic [3:0]       out_eol,
  output logic [3:0]       out_stream,
  output logic [3:0][19:0] out_data,
  input  logic [3:0]       out_ready,

  // channel inputs
  output logic [3:0]       channel_in_valid,
  output logic [3:0]       channel_in_sof,
  output logic [3:0]       channel_in_eol,
  output logic [3:0]       channel_in_stream,
  output logic [3:0]       channel_in_tag,
  output logic [3:0][19:0] channel_in_data,
  input  logic [3:0]       channel_in_ready,

  // channel outputs
  input  logic [3:0]       channel_out_valid,
  input  logic [3:0]       channel_out_sof,
  input  logic [3:0]       channel_out_eol,
  input  logic [3:0]       channel_out_stream,
  input  logic [3:0][19:0] channel_out_data,
  output logic [3:0]       channel_out_ready,

  // channel status
  input  logic [3:0]       channel_enabled,
  input  logic [3:0]       channel_idle,
  input  logic [3:0][1:0]  channel_select,
  input  logic [3:0]       channel_tag,

  // output selection
  input  logic [3:0][1:0]  out_select_channel,
  input  logic [3:0]       out_select_enable,
  input  logic [3:0]       out_select_write,
  output logic [3:0]       out_switch_pending
);

  // Pixel word: {stream, eol, sof, data}
  localparam int unsigned PIXEL = 23;

  logic [3:0][PIXEL-1:0] in_pixel;
  logic [3:0]            in_wanted;
  logic [3:0]            in_blocked;
  logic [3:0]            in_advance;
  logic [3:0]            in_head_valid;
  logic [3:0][PIXEL-1:0] in_head;
  logic [3:0]            in_skid_valid;
  logic [3:0][PIXEL-1:0] in_skid;

  logic [3:0]            feed_push;
  logic [3:0][PIXEL:0]   feed_pixel;
  logic [3:0]            feed_ready;
  logic [3:0]            feed_pop;
  logic [3:0]            feed_head_valid;
  logic [3:0][PIXEL:0]   feed_head;
  logic [3:0]            feed_skid_valid;
  logic [3:0][PIXEL:0]   feed_skid;

  logic [3:0]            drain_push;
  logic [3:0][PIXEL-1:0] drain_pixel;
  logic [3:0]            drain_pop;
  logic [3:0]            drain_head_valid;
  logic [3:0][PIXEL-1:0] drain_head;
  logic [3:0]            drain_skid_valid;
  logic [3:0][PIXEL-1:0] drain_skid;

  logic [3:0]            attached;
  logic [3:0][1:0]       current;
  logic [3:0]            switch_allowed;
  logic [3:0]            detach;
  logic [3:0]            attach;
  logic [3:0]            linked;
  logic [3:0][1:0]       source;
  logic [3:0]            complete;

  logic [3:0]            out_push;
  logic [3:0][PIXEL-1:0] out_pixel;
  logic [3:0]            out_stage_ready;
  logic [3:0]            out_pop;
  logic [3:0]            out_skid_valid;
  logic [3:0][PIXEL-1:0] out_skid;
  logic [3:0][PIXEL-1:0] out_head;

  // Input port stages
  for (genvar k = 0; k < 4; k++) begin : g_in_port
    logic push;
    logic load;
    logic skid_next;

    assign in_pixel[k] = {in_stream[k], in_eol[k], in_sof[k], in_data[k]};
    assign push = in_valid[k] & in_ready[k];
    assign load = ~in_head_valid[k] | in_advance[k];
    assign skid_next = ~load & (in_skid_valid[k] | push);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        in_head_valid[k] <= 1'b0;
        in_skid_valid[k] <= 1'b0;
        in_ready[k]      <= 1'b0;
      end else begin
        if (load) begin
          in_head_valid[k] <= in_skid_valid[k] | push;
        end
        in_skid_valid[k] <= skid_next;
        in_ready[k]      <= ~skid_next & in_wanted[k];
      end
    end

    always_ff @(posedge clk) begin
      if (load) begin
        in_head[k] <= in_skid_valid[k] ? in_skid[k] : in_pixel[k];
      end
      if (push && !load) begin
        in_skid[k] <= in_pixel[k];
      end
    end
  end

  // Input crossbar: an input moves when every enabled channel on it is ready
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      in_wanted[k]  = 1'b0;
      in_blocked[k] = 1'b0;
      for (int c = 0; c < 4; c++) begin
        if (channel_enabled[c] && channel_select[c] == 2'(k)) begin
          in_wanted[k]  = 1'b1;
          in_blocked[k] = in_blocked[k] | ~feed_ready[c];
        end
      end
      in_advance[k] = in_head_valid[k] & in_wanted[k] & ~in_blocked[k];
    end
    for (int c = 0; c < 4; c++) begin
      feed_push[c]  = channel_enabled[c] & in_advance[channel_select[c]];
      feed_pixel[c] = {channel_tag[c], in_head[channel_select[c]]};
    end
  end

  // Channel input stages
  for (genvar c = 0; c < 4; c++) begin : g_feed
    logic load;
    logic skid_next;

    assign feed_pop[c] = feed_head_valid[c] & channel_in_ready[c];
    assign load = ~feed_head_valid[c] | feed_pop[c];
    assign skid_next = ~load & (feed_skid_valid[c] | feed_push[c]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        feed_head_valid[c] <= 1'b0;
        feed_skid_valid[c] <= 1'b0;
        feed_ready[c]      <= 1'b0;
      end else begin
        if (load) begin
          feed_head_valid[c] <= feed_skid_valid[c] | feed_push[c];
        end
        feed_skid_valid[c] <= skid_next;
        feed_ready[c]      <= ~skid_next;
      end
    end

    always_ff @(posedge clk) begin
      if (load) begin
        feed_head[c] <= feed_skid_valid[c] ? feed_skid[c] : feed_pixel[c];
      end
      if (feed_push[c] && !load) begin
        feed_skid[c] <= feed_pixel[c];
      end
    end

    assign channel_in_valid[c]  = feed_head_valid[c];
    assign channel_in_tag[c]    = feed_head[c][PIXEL];
    assign channel_in_stream[c] = feed_head[c][22];
    assign channel_in_eol[c]    = feed_head[c][21];
    assign channel_in_sof[c]    = feed_head[c][20];
    assign channel_in_data[c]   = feed_head[c][19:0];
  end

  // Channel output stages
  for (genvar c = 0; c < 4; c++) begin : g_drain
    logic load;
    logic skid_next;

    assign drain_pixel[c] = {channel_out_stream[c], channel_out_eol[c], channel_out_sof[c], channel_out_data[c]};
    assign drain_push[c]  = channel_out_valid[c] & channel_out_ready[c];
    assign load = ~drain_head_valid[c] | drain_pop[c];
    assign skid_next = ~load & (drain_skid_valid[c] | drain_push[c]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        drain_head_valid[c]  <= 1'b0;
        drain_skid_valid[c]  <= 1'b0;
        channel_out_ready[c] <= 1'b0;
      end else begin
        if (load) begin
          drain_head_valid[c] <= drain_skid_valid[c] | drain_push[c];
        end
        drain_skid_valid[c]  <= skid_next;
        channel_out_ready[c] <= ~skid_next;
      end
    end

    always_ff @(posedge clk) begin
      if (load) begin
        drain_head[c] <= drain_skid_valid[c] ? drain_skid[c] : drain_pixel[c];
      end
      if (drain_push[c] && !load) begin
        drain_skid[c] <= drain_pixel[c];
      end
    end
  end

  // Output switching
  //
  // A pending switch detaches from the old channel at its next sof, or while
  // that channel is idle with nothing left in its stage. It then attaches to
  // the new channel at that channel's sof, possibly in the same cycle. In the
  // cycle of a select write the decision waits, so the new target is used.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      switch_allowed[k] = out_switch_pending[k] & ~out_select_write[k];
      if (drain_head_valid[current[k]]) begin
        detach[k] = attached[k] & switch_allowed[k] & drain_head[current[k]][20];
      end else begin
        detach[k] = attached[k] & switch_allowed[k] & channel_idle[current[k]];
      end
      attach[k]   = (~attached[k] | detach[k]) & switch_allowed[k] & out_select_enable[k]
                  & drain_head_valid[out_select_channel[k]] & drain_head[out_select_channel[k]][20];
      complete[k] = (~attached[k] | detach[k]) & switch_allowed[k] & (attach[k] | ~out_select_enable[k]);
      linked[k]   = attach[k] | (attached[k] & ~detach[k]);
      source[k]   = attach[k] ? out_select_channel[k] : current[k];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      attached           <= 4'd0;
      current            <= '0;
      out_switch_pending <= 4'd0;
    end else begin
      attached           <= linked;
      current            <= source;
      out_switch_pending <= out_select_write | (out_switch_pending & ~complete);
    end
  end

  // Output crossbar: a channel moves when every output linked to it is ready
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      drain_pop[c] = drain_head_valid[c];
      for (int k = 0; k < 4; k++) begin
        if (linked[k] && source[k] == 2'(c) && !out_stage_ready[k]) begin
          drain_pop[c] = 1'b0;
        end
      end
    end
    for (int k = 0; k < 4; k++) begin
      out_push[k]  = linked[k] & drain_pop[source[k]];
      out_pixel[k] = drain_head[source[k]];
    end
  end

  // Output port stages
  for (genvar k = 0; k < 4; k++) begin : g_out_port
    logic load;
    logic skid_next;

    assign out_pop[k] = out_valid[k] & out_ready[k];
    assign load = ~out_valid[k] | out_pop[k];
    assign skid_next = ~load & (out_skid_valid[k] | out_push[k]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        out_valid[k]       <= 1'b0;
        out_skid_valid[k]  <= 1'b0;
        out_stage_ready[k] <= 1'b0;
        out_head[k]        <= '0;
      end else begin
        // The head keeps its last pixel while empty, so the port's flags
        // stay known after reset
        if (load) begin
          out_valid[k] <= out_skid_valid[k] | out_push[k];
        end
        if (load && (out_skid_valid[k] || out_push[k])) begin
          out_head[k] <= out_skid_valid[k] ? out_skid[k] : out_pixel[k];
        end
        out_skid_valid[k]  <= skid_next;
        out_stage_ready[k] <= ~skid_next;
      end
    end

    always_ff @(posedge clk) begin
      if (out_push[k] && !load) begin
        out_skid[k] <= out_pixel[k];
      end
    end

    assign out_stream[k] = out_head[k][22];
    assign out_eol[k]    = out_head[k][21];
    assign out_sof[k]    = out_head[k][20];
    assign out_data[k]   = out_head[k][19:0];
  end

endmodule
