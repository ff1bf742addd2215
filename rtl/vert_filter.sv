// Vertical filter: decides per input line whether it completes an output line, and filters it
//
// Each stream keeps the position of its next output line and its coefficient word, fetched as
// soon as the phase is known. A line that completes an output line enters the line store only
// once its word is here. Pixels then run through the store's three read stages, a product stage
// and a sum stage into an output queue. These stages never stop: a pixel enters only while the
// queue has room for it and for every pixel ahead of it, so the line store's second reader always
// finds free bank slots.
module vert_filter (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             flush,
  input  logic [1:0][11:0] act_in_height,
  input  logic [1:0][11:0] act_out_height,
  input  logic [1:0][18:0] act_v_step,
  input  logic             ipix_valid,
  output logic             ipix_ready,
  input  logic             ipix_stream,
  input  logic [12:0]      ipix_line,
  input  logic             ipix_first_line,
  input  logic             ipix_line_first,
  input  logic             ipix_line_last,
  input  logic [59:0]      tap_word,
  input  logic [19:0]      tap_live,
  output logic             vcoef_req,
  output logic [4:0]       vcoef_phase,
  input  logic             vcoef_ack,
  input  logic [39:0]      vcoef_word,
  output logic             vpix_valid,
  input  logic             vpix_ready,
  output logic [9:0]       vpix_luma,
  output logic [9:0]       vpix_chroma,
  output logic             vpix_stream,
  output logic             vpix_line_first,
  output logic             vpix_line_last,
  output logic             vpix_frame_first,
  output logic             vpix_frame_last,
  output logic [1:0]       more_lines,
  output logic [1:0]       last_line_start,
  output logic             line_start,
  output logic             line_start_stream,
  output logic [4:0]       line_start_phase,
  output logic [1:0]       line_start_tag,
  input  logic             chroma_hold
);

  localparam int OUT_DEPTH = 6;

  // Output line positions carry 14 integer bits, enough for the last line plus a step.
  logic [29:0]      position [2];
  logic [29:0]      position_next [2];
  logic [11:0]      out_count [2];
  logic [1:0]       frame_active;
  logic [13:0]      plan_line [2];
  logic [1:0]       plan_more;
  logic [1:0]       plan_first;
  logic [1:0]       plan_last;
  logic [4:0]       plan_phase [2];

  logic [39:0]      word [2];
  logic [4:0]       word_phase [2];
  logic [1:0]       word_valid;
  logic [1:0]       word_ready;
  logic [1:0]       word_reserved;
  logic [1:0]       word_need;
  logic             request_stream;

  logic             accept;
  logic             line_accept;
  logic             produce;
  logic             hold;
  logic [1:0]       frame_begin;
  logic [1:0]       line_step;

  logic             line_produce;
  logic             line_frame_first;
  logic             line_frame_last;
  logic [4:0]       line_phase;
  logic             in_produce;
  logic             in_frame_first;
  logic             in_frame_last;
  logic [4:0]       in_phase;

  logic             read_valid;
  logic             read_produce;
  logic             read_stream;
  logic             read_line_first;
  logic             read_line_last;
  logic             read_frame_first;
  logic             read_frame_last;
  logic [4:0]       read_phase;

  logic             out_valid;
  logic             out_produce;
  logic             out_stream;
  logic             out_line_first;
  logic             out_line_last;
  logic             out_frame_first;
  logic             out_frame_last;
  logic [4:0]       out_phase;

  logic             tap_valid;
  logic             tap_stream;
  logic             tap_line_first;
  logic             tap_line_last;
  logic             tap_frame_first;
  logic             tap_frame_last;
  logic [4:0]       tap_phase;
  logic [39:0]      tap_coefficients;

  logic             product_valid;
  logic             product_stream;
  logic             product_line_first;
  logic             product_line_last;
  logic             product_frame_first;
  logic             product_frame_last;
  logic signed [20:0] luma_product [4];
  logic [15:0]      chroma_product_a;
  logic [14:0]      chroma_product_b;

  logic signed [9:0]  coefficient [4];
  logic signed [10:0] tap_luma [4];
  logic signed [20:0] luma_term [4];
  logic [5:0]       weight_a;
  logic [4:0]       weight_b;
  logic signed [22:0] luma_sum;
  logic [15:0]      chroma_sum;
  logic [9:0]       sum_luma;
  logic [9:0]       sum_chroma;

  logic [24:0]      sum_pixel;
  logic [2:0]       queue_count;
  logic [2:0]       queue_slot;
  logic             queue_pop;
  logic [24:0]      queue_pixel [1:OUT_DEPTH-1];
  logic             room;

  // line decision at the line store input
  assign produce = ~ipix_first_line & plan_more[ipix_stream] & ({1'b0, ipix_line} == plan_line[ipix_stream]);
  // A pixel also waits while the transposed chroma may still read its column's stored lines.
  assign hold = ipix_valid & ((ipix_line_first & produce & ~word_ready[ipix_stream]) | chroma_hold);
  assign room = ({1'b0, queue_count} + 4'(read_valid) + 4'(out_valid) + 4'(tap_valid) + 4'(product_valid))
              < 4'(OUT_DEPTH);
  assign ipix_ready = room & ~hold;
  assign accept = ipix_valid & ipix_ready;
  assign line_accept = accept & ipix_line_first;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      frame_begin[s] = line_accept & (ipix_stream == s[0]) & ipix_first_line;
      line_step[s] = line_accept & (ipix_stream == s[0]) & produce;
    end
  end

  // output line positions per stream
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_active <= 2'd0;
      for (int s = 0; s < 2; s++) begin
        position[s] <= 30'd0;
        position_next[s] <= 30'd0;
        out_count[s] <= 12'd0;
      end
    end else if (flush) begin
      frame_active <= 2'd0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (frame_begin[s]) begin
          frame_active[s] <= 1'b1;
          position[s] <= 30'd0;
          position_next[s] <= {11'd0, act_v_step[s]};
          out_count[s] <= 12'd0;
        end else if (line_step[s]) begin
          frame_active[s] <= ~plan_last[s];
          position[s] <= position_next[s];
          position_next[s] <= position_next[s] + {11'd0, act_v_step[s]};
          out_count[s] <= out_count[s] + 12'd1;
        end
      end
    end
  end

  // next output line of each stream
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      plan_more <= 2'd0;
      plan_first <= 2'd0;
      plan_last <= 2'd0;
      for (int s = 0; s < 2; s++) begin
        plan_line[s] <= 14'd0;
        plan_phase[s] <= 5'd0;
      end
    end else begin
      for (int s = 0; s < 2; s++) begin
        plan_more[s] <= frame_active[s] & (out_count[s] < act_out_height[s]) & (position[s][29:16] < {2'd0, act_in_height[s]});
        plan_first[s] <= out_count[s] == 12'd0;
        plan_last[s] <= ({1'b0, out_count[s]} + 13'd1 >= {1'b0, act_out_height[s]}) | (position_next[s][29:16] >= {2'd0, act_in_height[s]});
        plan_line[s] <= position[s][29:16] + 14'd2;
        plan_phase[s] <= position[s][15:11];
      end
    end
  end

  assign more_lines = plan_more;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_line_start <= 2'd0;
    end else begin
      last_line_start <= line_step & plan_last & {2{~flush}};
    end
  end

  // coefficient words
  // A word stays in use until the first pixel of its line has copied it at the tap stage, so
  // no word is fetched for a stream while such a pixel is still in the read stages.
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      word_ready[s] = word_valid[s] & (word_phase[s] == plan_phase[s]);
      word_reserved[s] = (read_valid & read_produce & read_line_first & (read_stream == s[0])) | (out_valid & out_produce & out_line_first & (out_stream == s[0]));
      word_need[s] = plan_more[s] & ~word_ready[s] & ~word_reserved[s];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vcoef_req <= 1'b0;
      vcoef_phase <= 5'd0;
      request_stream <= 1'b0;
      word_valid <= 2'd0;
    end else if (flush) begin
      vcoef_req <= 1'b0;
      word_valid <= 2'd0;
    end else begin
      if (vcoef_req) begin
        if (vcoef_ack) begin
          vcoef_req <= 1'b0;
          word_valid[request_stream] <= 1'b1;
        end
      end else if (word_need != 2'd0) begin
        vcoef_req <= 1'b1;
        request_stream <= ~word_need[0];
        vcoef_phase <= word_need[0] ? plan_phase[0] : plan_phase[1];
      end
      // A new frame may follow a coefficient rewrite, so words from before it are not used.
      for (int s = 0; s < 2; s++) begin
        if (frame_begin[s]) begin
          word_valid[s] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (vcoef_req & vcoef_ack) begin
      word[request_stream] <= vcoef_word;
      word_phase[request_stream] <= vcoef_phase;
    end
  end

  // output line start for the transposed chroma
  // The live line's number modulo 4 is the tag that its write-backs carry.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_start <= 1'b0;
    end else begin
      line_start <= line_accept & produce & ~flush;
    end
  end

  always_ff @(posedge clk) begin
    if (line_accept) begin
      line_start_stream <= ipix_stream;
      line_start_phase <= plan_phase[ipix_stream];
      line_start_tag <= ipix_line[1:0];
    end
  end

  // line flags at the line store input
  always_ff @(posedge clk) begin
    if (line_accept) begin
      line_produce <= produce;
      line_frame_first <= plan_first[ipix_stream];
      line_frame_last <= plan_last[ipix_stream];
      line_phase <= plan_phase[ipix_stream];
    end
  end

  assign in_produce = ipix_line_first ? produce : line_produce;
  assign in_frame_first = ipix_line_first ? plan_first[ipix_stream] : line_frame_first;
  assign in_frame_last = ipix_line_first ? plan_last[ipix_stream] : line_frame_last;
  assign in_phase = ipix_line_first ? plan_phase[ipix_stream] : line_phase;

  // flags beside the line store read and output stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      out_valid <= 1'b0;
      tap_valid <= 1'b0;
      product_valid <= 1'b0;
    end else if (flush) begin
      read_valid <= 1'b0;
      out_valid <= 1'b0;
      tap_valid <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      read_valid <= accept;
      out_valid <= read_valid;
      tap_valid <= out_valid & out_produce;
      product_valid <= tap_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_produce <= in_produce;
    read_stream <= ipix_stream;
    read_line_first <= ipix_line_first;
    read_line_last <= ipix_line_last;
    read_frame_first <= in_frame_first;
    read_frame_last <= in_frame_last;
    read_phase <= in_phase;
    out_produce <= read_produce;
    out_stream <= read_stream;
    out_line_first <= read_line_first;
    out_line_last <= read_line_last;
    out_frame_first <= read_frame_first;
    out_frame_last <= read_frame_last;
    out_phase <= read_phase;
  end

  // tap stage flags and the line's coefficients
  always_ff @(posedge clk) begin
    if (out_valid) begin
      tap_stream <= out_stream;
      tap_line_first <= out_line_first;
      tap_line_last <= out_line_last;
      tap_frame_first <= out_frame_first;
      tap_frame_last <= out_frame_last;
      tap_phase <= out_phase;
    end
    if (out_valid & out_produce & out_line_first) begin
      tap_coefficients <= word[out_stream];
    end
  end

  // products
  always_comb begin
    for (int t = 0; t < 4; t++) begin
      coefficient[t] = tap_coefficients[10 * t +: 10];
    end
    tap_luma[0] = {1'b0, tap_word[49:40]};
    tap_luma[1] = {1'b0, tap_word[29:20]};
    tap_luma[2] = {1'b0, tap_word[9:0]};
    tap_luma[3] = {1'b0, tap_live[9:0]};
    for (int t = 0; t < 4; t++) begin
      luma_term[t] = coefficient[t] * tap_luma[t];
    end
    weight_a = 6'd32 - {1'b0, tap_phase};
    weight_b = tap_phase;
  end

  always_ff @(posedge clk) begin
    if (tap_valid) begin
      for (int t = 0; t < 4; t++) begin
        luma_product[t] <= luma_term[t];
      end
      chroma_product_a <= weight_a * tap_word[39:30];
      chroma_product_b <= weight_b * tap_word[19:10];
      product_stream <= tap_stream;
      product_line_first <= tap_line_first;
      product_line_last <= tap_line_last;
      product_frame_first <= tap_frame_first;
      product_frame_last <= tap_frame_last;
    end
  end

  // sum, rounding and clamp
  always_comb begin
    luma_sum = 23'sd128;
    for (int t = 0; t < 4; t++) begin
      luma_sum = luma_sum + 23'(luma_product[t]);
    end
    chroma_sum = chroma_product_a + {1'b0, chroma_product_b} + 16'd16;
    if (luma_sum < 0) begin
      sum_luma = 10'd0;
    end else if (luma_sum[21:18] != 4'd0) begin
      sum_luma = 10'd1023;
    end else begin
      sum_luma = luma_sum[17:8];
    end
    sum_chroma = chroma_sum[14:5];
  end

  assign sum_pixel = {product_stream, product_line_first, product_line_last, product_frame_first, product_frame_last, sum_chroma, sum_luma};

  // output queue
  // Its depth covers the pixels of the four stages ahead of it, so that the stages never stop and a
  // pixel leaves each cycle while the horizontal filter takes one each cycle.
  assign queue_pop = vpix_valid & vpix_ready;
  assign queue_slot = queue_count - 3'(queue_pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vpix_valid <= 1'b0;
      queue_count <= 3'd0;
    end else if (flush) begin
      vpix_valid <= 1'b0;
      queue_count <= 3'd0;
    end else begin
      vpix_valid <= (queue_slot != 3'd0) | product_valid;
      queue_count <= queue_slot + 3'(product_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid & (queue_slot == 3'd0)) begin
      {vpix_stream, vpix_line_first, vpix_line_last, vpix_frame_first, vpix_frame_last, vpix_chroma, vpix_luma} <= sum_pixel;
    end else if (queue_pop) begin
      {vpix_stream, vpix_line_first, vpix_line_last, vpix_frame_first, vpix_frame_last, vpix_chroma, vpix_luma} <= queue_pixel[1];
    end
    for (int e = 1; e < OUT_DEPTH; e++) begin
      if (product_valid & (queue_slot == 3'(e))) begin
        queue_pixel[e] <= sum_pixel;
      end else if (queue_pop & (e < OUT_DEPTH - 1)) begin
        queue_pixel[e] <= queue_pixel[(e < OUT_DEPTH - 1) ? e + 1 : e];
      end
    end
  end

endmodule
