// Horizontal scaler: polyphase luma in direct or transposed form, 2-tap chroma
//
// A line whose stream has a step of 1.0 or less runs in direct form. A phase generator issues one token
// per output pixel, the token reads its coefficient word on the way, and meets a window of input pixels
// that shifts whenever the phase carries; a prefill buffer collects the start of the next line while
// the last outputs of a line use replicated edge pixels. Above 1.0 every input pixel is a token of the
// transposed form and its products go into a bank of output accumulators. Its chroma is placed by h_step
// as in the direct form and meets the luma in a short queue. The replicated border pixels' coefficients
// are summed once per frame and ride on the first and last pixel of every line.
module horiz_filter #(
  parameter int H_TAPS = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             flush,

  input  logic             act_two_stream,
  input  logic [1:0][11:0] act_in_width,
  input  logic [1:0][13:0] act_out_width,
  input  logic [1:0][18:0] act_h_step,
  input  logic [1:0][16:0] act_h_step_inv,
  input  logic [1:0]       frame_start,

  input  logic             vpix_valid,
  output logic             vpix_ready,
  input  logic [9:0]       vpix_luma,
  input  logic [9:0]       vpix_chroma,
  input  logic             vpix_stream,
  input  logic             vpix_line_first,
  input  logic             vpix_line_last,
  input  logic             vpix_frame_first,
  input  logic             vpix_frame_last,

  output logic             hpix_valid,
  input  logic             hpix_ready,
  output logic [9:0]       hpix_luma,
  output logic [9:0]       hpix_chroma,
  output logic             hpix_stream,
  output logic             hpix_line_first,
  output logic             hpix_line_last,
  output logic             hpix_frame_first,
  output logic             hpix_frame_last,

  output logic             hcoef_read,
  output logic [4:0]       hcoef_phase,
  output logic             hcoef_hold,
  output logic             bcoef_req,
  output logic [4:0]       bcoef_phase,
  input  logic             bcoef_grant,
  input  logic [63:0]      coef_data,
  input  logic [63:0]      coef_word0
);

  localparam int LEFT = (H_TAPS - 1) / 2;
  localparam int AHEAD = (H_TAPS - 1 - LEFT > 2) ? H_TAPS - 1 - LEFT : 2;
  localparam int SPAN = LEFT + AHEAD + 1;
  localparam int FILL = AHEAD + 1;
  localparam int QUEUE = AHEAD;
  localparam int CW = 16;
  localparam int PW = 26;
  localparam int AW = 32;
  localparam int KW = 15;
  localparam logic signed [AW-1:0] ROUND = AW'(128);
  localparam logic signed [KW-1:0] TAIL_START = KW'(LEFT - H_TAPS + 1);
  localparam int BORDER_LIMIT = 63;
  localparam bit LONG_PASS = H_TAPS > 3;
  localparam logic signed [4:0] BORDER_LEFT = 5'(-LEFT);
  localparam logic signed [4:0] BORDER_RIGHT = 5'(H_TAPS - 1);
  localparam int DRIFT = 24;
  localparam int PAIR_DEPTH = H_TAPS - LEFT + DRIFT;
  localparam int PAIR_BITS = $clog2(PAIR_DEPTH + 1);

  typedef struct packed {
    logic        direct;
    logic        first;
    logic        last;
    logic        stream;
    logic        frame_first;
    logic        frame_last;
    logic [4:0]  phase;
    logic        advance;
    logic        reads;
    logic        chroma_left;
    logic [4:0]  chroma_weight;
    logic [9:0]  luma;
    logic [9:0]  chroma;
    logic [11:0] column;
  } token_t;

  typedef enum logic [1:0] {
    IN_NEXT,
    IN_FILL,
    IN_WINDOW,
    IN_TRANS
  } in_mode_t;

  typedef enum logic [2:0] {
    BS_IDLE,
    BS_LEFT,
    BS_TURN,
    BS_RIGHT,
    BS_FINISH
  } border_state_t;

  function automatic logic signed [CW-1:0] tap_of(input logic [63:0] word, input int t);
    return CW'(signed'(word[10*t +: 10]));
  endfunction

  function automatic logic [9:0] clamp_luma(input logic signed [AW-1:0] value);
    logic signed [AW-9:0] scaled;
    scaled = value[AW-1:8];
    if (scaled < 0) begin
      return 10'd0;
    end
    if (scaled > 1023) begin
      return 10'd1023;
    end
    return scaled[9:0];
  endfunction

  function automatic logic [9:0] blend(input logic [9:0] a, input logic [9:0] b, input logic [4:0] w);
    logic [15:0] sum;
    sum = (16'd32 - 16'(w)) * 16'(a) + 16'(w) * 16'(b) + 16'd16;
    return sum[14:5];
  endfunction

  // Per-stream form

  logic [1:0] transposed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      transposed <= 2'b00;
    end else begin
      transposed[0] <= act_h_step[0] > 19'h10000;
      transposed[1] <= act_h_step[1] > 19'h10000;
    end
  end

  // Pipeline state, declared ahead of the control that links the stages

  logic   d0_valid;
  token_t d0;
  logic   d1_valid;
  token_t d1;
  logic   d2_valid;
  token_t d2;
  logic   d3_valid;
  token_t d3;

  logic move01;
  logic move12;
  logic en_pipe;
  logic en_out;
  logic d0_free;
  logic d1_ok;

  logic [1:0] border_valid;
  logic [1:0][H_TAPS-1:0][CW-1:0] first_sum;
  logic [1:0][H_TAPS-1:0][CW-1:0] last_sum;

  // Input side

  logic        gen_active;
  logic        gen_pending;
  logic [13:0] gen_x;
  logic [15:0] gen_frac;
  logic        gen_parity;
  logic        gen_stream;
  logic        gen_frame_first;
  logic        gen_frame_last;
  logic        pend_stream;
  logic        pend_frame_first;
  logic        pend_frame_last;


  in_mode_t in_mode;
  logic [2:0] fill_count;
  logic fill_end;
  logic [FILL-1:0][9:0] fill_luma;
  logic [FILL-1:0][9:0] fill_chroma;
  logic window_done;
  logic [1:0] queue_count;
  logic [QUEUE-1:0][9:0] queue_luma;
  logic [QUEUE-1:0][9:0] queue_chroma;
  logic [SPAN-1:0][9:0] window_luma;
  logic [SPAN-1:0][9:0] window_chroma;

  logic head_stream;
  logic head_trans;
  logic in_accept;
  logic head_direct_accept;
  logic trans_accept;

  assign head_stream = act_two_stream & vpix_stream;
  assign head_trans = transposed[head_stream];

  always_comb begin
    case (in_mode)
      IN_NEXT: begin
        if (head_trans) begin
          vpix_ready = d0_free & ~gen_active & ~gen_pending & border_valid[head_stream];
        end else begin
          vpix_ready = fill_count == 3'd0;
        end
      end
      IN_FILL: begin
        vpix_ready = fill_count < 3'(FILL);
      end
      IN_WINDOW: begin
        vpix_ready = window_done | (queue_count != 2'(QUEUE)) | (en_pipe & d1_valid & d1.direct & ~d1.first & d1.advance);
      end
      default: begin
        vpix_ready = d0_free;
      end
    endcase
  end

  assign in_accept = vpix_valid & vpix_ready;
  assign head_direct_accept = in_accept & (in_mode == IN_NEXT) & ~head_trans;
  assign trans_accept = in_accept & ((in_mode == IN_TRANS) | ((in_mode == IN_NEXT) & head_trans));

  // Direct-form phase generator

  logic        gen_start;
  logic        gen_issue;
  logic        start_stream;
  logic        start_frame_first;
  logic        start_frame_last;
  logic        start_last;
  logic [17:0] gen_sum;
  logic        gen_advance;
  logic        gen_parity_next;
  logic        gen_last;
  token_t      gen_token;

  assign gen_start = ~gen_active & d0_free & (gen_pending | head_direct_accept);
  assign gen_issue = gen_active & d0_free;
  assign start_stream = gen_pending ? pend_stream : head_stream;
  assign start_frame_first = gen_pending ? pend_frame_first : vpix_frame_first;
  assign start_frame_last = gen_pending ? pend_frame_last : vpix_frame_last;
  assign start_last = act_out_width[start_stream] <= 14'd1;

  assign gen_sum = {2'b00, gen_frac} + {1'b0, act_h_step[gen_stream][16:0]};
  assign gen_advance = |gen_sum[17:16];
  assign gen_parity_next = gen_parity ^ gen_advance;
  assign gen_last = ({1'b0, gen_x} + 15'd1) >= {1'b0, act_out_width[gen_stream]};

  always_comb begin
    gen_token = '0;
    gen_token.direct = 1'b1;
    if (gen_start) begin
      gen_token.first = 1'b1;
      gen_token.last = start_last;
      gen_token.stream = start_stream;
      gen_token.frame_first = start_frame_first;
      gen_token.frame_last = start_frame_last;
    end else begin
      gen_token.last = gen_last;
      gen_token.stream = gen_stream;
      gen_token.frame_first = gen_frame_first;
      gen_token.frame_last = gen_frame_last;
      gen_token.phase = gen_sum[15:11];
      gen_token.advance = gen_advance;
      gen_token.reads = gen_sum[15:11] != 5'd0;
      gen_token.chroma_left = gen_parity_next != gen_x[0];
      gen_token.chroma_weight = {gen_parity_next != gen_x[0], gen_sum[15:12]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gen_active <= 1'b0;
      gen_pending <= 1'b0;
    end else if (flush) begin
      gen_active <= 1'b0;
      gen_pending <= 1'b0;
    end else begin
      if (gen_start) begin
        gen_active <= ~start_last;
        gen_pending <= 1'b0;
      end else begin
        if (gen_issue & gen_last) begin
          gen_active <= 1'b0;
        end
        if (head_direct_accept) begin
          gen_pending <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (gen_start) begin
      gen_x <= 14'd1;
      gen_frac <= 16'd0;
      gen_parity <= 1'b0;
      gen_stream <= start_stream;
      gen_frame_first <= start_frame_first;
      gen_frame_last <= start_frame_last;
    end else if (gen_issue) begin
      gen_x <= gen_x + 14'd1;
      gen_frac <= gen_sum[15:0];
      gen_parity <= gen_parity_next;
    end
    if (head_direct_accept) begin
      pend_stream <= head_stream;
      pend_frame_first <= vpix_frame_first;
      pend_frame_last <= vpix_frame_last;
    end
  end

  // Transposed-form position of each input pixel

  logic        trans_stream;
  logic        trans_first;
  logic [15:0] trans_frac;
  logic [11:0] trans_column;
  logic        trans_frame_first;
  logic        trans_frame_last;
  logic [17:0] trans_sum;
  token_t      trans_token;

  assign trans_first = in_mode == IN_NEXT;
  assign trans_sum = {2'b00, trans_frac} + {1'b0, act_h_step_inv[trans_stream]};

  always_comb begin
    trans_token = '0;
    trans_token.luma = vpix_luma;
    trans_token.chroma = vpix_chroma;
    trans_token.last = vpix_line_last;
    if (trans_first) begin
      trans_token.first = 1'b1;
      trans_token.stream = head_stream;
      trans_token.frame_first = vpix_frame_first;
      trans_token.frame_last = vpix_frame_last;
    end else begin
      trans_token.stream = trans_stream;
      trans_token.frame_first = trans_frame_first;
      trans_token.frame_last = trans_frame_last;
      trans_token.phase = trans_sum[15:11];
      trans_token.advance = |trans_sum[17:16];
      trans_token.reads = ~vpix_line_last & (trans_sum[15:11] != 5'd0);
      trans_token.column = trans_column + 12'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (trans_accept) begin
      if (trans_first) begin
        trans_stream <= head_stream;
        trans_frame_first <= vpix_frame_first;
        trans_frame_last <= vpix_frame_last;
      end
      trans_frac <= trans_first ? 16'd0 : trans_sum[15:0];
      trans_column <= trans_token.column;
    end
  end

  // D0: token register, its phase addresses the coefficient read

  assign d0_free = ~d0_valid | move01;
  assign move01 = d0_valid & (~d1_valid | move12);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d0_valid <= 1'b0;
    end else if (flush) begin
      d0_valid <= 1'b0;
    end else if (gen_start | gen_issue | trans_accept) begin
      d0_valid <= 1'b1;
    end else if (move01) begin
      d0_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (gen_start | gen_issue) begin
      d0 <= gen_token;
    end else if (trans_accept) begin
      d0 <= trans_token;
    end
  end

  assign hcoef_read = move01 & d0.reads;
  assign hcoef_phase = d0.phase;

  // D1: coefficient word on the macro output

  always_comb begin
    d1_ok = 1'b1;
    if (d1.direct & d1.first) begin
      d1_ok = (fill_count == 3'(FILL)) | fill_end | ((fill_count == 3'(FILL - 1)) & vpix_valid & (in_mode == IN_FILL));
    end else if (d1.direct & d1.advance) begin
      d1_ok = (in_mode != IN_WINDOW) | (queue_count != 2'd0) | vpix_valid;
    end
  end

  assign move12 = en_pipe & d1_valid & d1_ok;
  assign hcoef_hold = d1_valid & d1.reads & ~move12;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d1_valid <= 1'b0;
    end else if (flush) begin
      d1_valid <= 1'b0;
    end else if (move01) begin
      d1_valid <= 1'b1;
    end else if (move12) begin
      d1_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (move01) begin
      d1 <= d0;
    end
  end

  // Coefficient selection into D2

  logic [H_TAPS-1:0][CW-1:0] coef_next;
  logic [H_TAPS-1:0][CW-1:0] coef2;

  always_comb begin
    for (int t = 0; t < H_TAPS; t++) begin
      if (~d1.direct & d1.first) begin
        coef_next[t] = first_sum[d1.stream][t];
      end else if (~d1.direct & d1.last) begin
        coef_next[t] = last_sum[d1.stream][t];
      end else if (d1.reads) begin
        coef_next[t] = tap_of(coef_data, t);
      end else begin
        coef_next[t] = tap_of(coef_word0, t);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (move12) begin
      coef2 <= coef_next;
      d2 <= d1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d2_valid <= 1'b0;
    end else if (flush) begin
      d2_valid <= 1'b0;
    end else if (en_pipe) begin
      d2_valid <= move12;
    end
  end

  // Prefill buffer, input queue and window

  logic window_load;
  logic window_shift;
  logic window_replicate;
  logic [9:0] shift_luma;
  logic [9:0] shift_chroma;
  logic [SPAN-1:0][9:0] load_luma;
  logic [SPAN-1:0][9:0] load_chroma;

  assign window_load = move12 & d1.direct & d1.first;
  assign window_shift = move12 & d1.direct & ~d1.first & d1.advance;
  assign window_replicate = (in_mode != IN_WINDOW) & (queue_count == 2'd0);
  assign shift_luma = (queue_count != 2'd0) ? queue_luma[0] : vpix_luma;
  assign shift_chroma = (queue_count != 2'd0) ? queue_chroma[0] : vpix_chroma;

  function automatic logic [19:0] fill_entry(input logic [2:0] index, input logic [2:0] count,
                                             input logic [FILL-1:0][9:0] luma_entries,
                                             input logic [FILL-1:0][9:0] chroma_entries,
                                             input logic [9:0] bus_luma, input logic [9:0] bus_chroma);
    logic [19:0] entry;
    entry = {bus_chroma, bus_luma};
    for (int c = 0; c < FILL; c++) begin
      if ((index == 3'(c)) & (index < count)) begin
        entry = {chroma_entries[c], luma_entries[c]};
      end
    end
    return entry;
  endfunction

  // A line shorter than the prefill only arises from a width outside the limits, and it is clamped
  // to its last pixel so that the channel keeps running.
  always_comb begin
    for (int j = 0; j < SPAN; j++) begin
      logic [2:0] luma_index;
      logic [2:0] chroma_index;
      logic [19:0] luma_source;
      logic [19:0] chroma_source;
      luma_index = (j < LEFT) ? 3'd0 : 3'(j - LEFT);
      chroma_index = (j < LEFT) ? 3'(j - LEFT + 2) : 3'(j - LEFT);
      if (fill_end & (luma_index >= fill_count)) begin
        luma_index = fill_count - 3'd1;
      end
      if (fill_end & (chroma_index >= fill_count)) begin
        chroma_index = fill_count - 3'd1;
      end
      luma_source = fill_entry(luma_index, fill_count, fill_luma, fill_chroma, vpix_luma, vpix_chroma);
      chroma_source = fill_entry(chroma_index, fill_count, fill_luma, fill_chroma, vpix_luma, vpix_chroma);
      load_luma[j] = luma_source[9:0];
      load_chroma[j] = chroma_source[19:10];
    end
  end

  always_ff @(posedge clk) begin
    if (window_load) begin
      window_luma <= load_luma;
      window_chroma <= load_chroma;
    end else if (window_shift) begin
      for (int j = 0; j < SPAN - 1; j++) begin
        window_luma[j] <= window_luma[j + 1];
        window_chroma[j] <= window_chroma[j + 1];
      end
      window_luma[SPAN-1] <= window_replicate ? window_luma[SPAN-1] : shift_luma;
      window_chroma[SPAN-1] <= window_replicate ? window_chroma[SPAN-2] : shift_chroma;
    end
  end

  // The queue takes a line's pixels ahead of the window, so that the line's last pixel, and with
  // it the next line's first, is taken before the last tokens of the line need it. AHEAD entries
  // cover a line whose last token is the first to need its last pixel.
  logic queue_push;
  logic queue_pop;

  assign queue_pop = window_shift & (queue_count != 2'd0);
  assign queue_push = in_accept & (in_mode == IN_WINDOW) & ~window_done & ~(window_shift & (queue_count == 2'd0));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= 2'd0;
    end else if (flush) begin
      queue_count <= 2'd0;
    end else if (move12 & d1.direct & d1.last) begin
      queue_count <= 2'd0;
    end else if (queue_push & ~queue_pop) begin
      queue_count <= queue_count + 2'd1;
    end else if (queue_pop & ~queue_push) begin
      queue_count <= queue_count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < QUEUE; e++) begin
      if (queue_push & (queue_count == 2'(queue_pop ? e + 1 : e))) begin
        queue_luma[e] <= vpix_luma;
        queue_chroma[e] <= vpix_chroma;
      end else if (queue_pop & (e < QUEUE - 1)) begin
        queue_luma[e] <= queue_luma[(e < QUEUE - 1) ? e + 1 : e];
        queue_chroma[e] <= queue_chroma[(e < QUEUE - 1) ? e + 1 : e];
      end
    end
  end

  // Input mode and prefill count

  logic fill_store;

  assign fill_store = in_accept & ((in_mode == IN_FILL) | head_direct_accept) & ~(window_load & ~fill_end);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_mode <= IN_NEXT;
      fill_count <= 3'd0;
      fill_end <= 1'b0;
      window_done <= 1'b0;
    end else if (flush) begin
      in_mode <= IN_NEXT;
      fill_count <= 3'd0;
      fill_end <= 1'b0;
      window_done <= 1'b0;
    end else begin
      if (window_load) begin
        fill_count <= 3'd0;
        fill_end <= 1'b0;
        window_done <= d1.last;
      end else begin
        if (move12 & d1.direct & d1.last) begin
          window_done <= 1'b1;
        end
        if (fill_store) begin
          fill_count <= fill_count + 3'd1;
        end
      end
      if (window_load & ~fill_end) begin
        in_mode <= (in_accept & vpix_line_last) ? IN_NEXT : IN_WINDOW;
      end else if (in_accept) begin
        case (in_mode)
          IN_NEXT: begin
            if (vpix_line_last) begin
              fill_end <= ~head_trans;
            end else begin
              in_mode <= head_trans ? IN_TRANS : IN_FILL;
            end
          end
          IN_FILL: begin
            if (vpix_line_last) begin
              fill_end <= 1'b1;
              in_mode <= IN_NEXT;
            end
          end
          default: begin
            if (vpix_line_last) begin
              in_mode <= IN_NEXT;
            end
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < FILL; c++) begin
      if (fill_store & (fill_count == 3'(c))) begin
        fill_luma[c] <= vpix_luma;
        fill_chroma[c] <= vpix_chroma;
      end
    end
  end

  // Transposed chroma trackers, one per output parity

  logic [1:0][31:0] track_position;
  logic             track_stream;
  logic [1:0][11:0] track_right;
  logic [1:0]       track_clamped;
  logic [1:0][4:0]  track_weight;
  logic [9:0]       chroma_back1;
  logic [9:0]       chroma_back2;
  logic             track_reset;
  logic             track_parity;
  logic             track_fire;

  assign track_reset = move12 & ~d1.direct & d1.first;
  assign track_parity = d2.column[0];
  // An output whose right column is clamped has both samples on the last column of its parity
  // and takes the line-end chroma, so only the unclamped outputs fire, one per column in output order.
  assign track_fire = d2_valid & ~d2.direct & ~d2.first & ~track_clamped[track_parity]
                    & (d2.column == track_right[track_parity]);

  logic [1:0][11:0] track_right_next;
  logic [1:0]       track_clamped_next;
  logic [1:0][4:0]  track_weight_next;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      logic [15:0] n;
      logic [16:0] k0;
      logic [16:0] last_column;
      logic [16:0] right_column;
      n = track_position[p][31:16];
      k0 = (n[0] == 1'(p)) ? {1'b0, n} : {1'b0, n} - 17'd1;
      last_column = {5'd0, act_in_width[track_stream] - 12'd1};
      if (last_column[0] != 1'(p)) begin
        last_column = last_column - 17'd1;
      end
      right_column = (k0 + 17'd2 < last_column) ? k0 + 17'd2 : last_column;
      track_right_next[p] = right_column[11:0];
      track_clamped_next[p] = k0 + 17'd2 > last_column;
      track_weight_next[p] = {n[0] != 1'(p), track_position[p][15:12]};
    end
  end

  always_ff @(posedge clk) begin
    if (track_reset) begin
      track_stream <= d1.stream;
      track_position[0] <= 32'd0;
      track_position[1] <= 32'(act_h_step[d1.stream]);
    end else if (en_pipe & track_fire) begin
      track_position[track_parity] <= track_position[track_parity] + {12'd0, act_h_step[track_stream], 1'b0};
    end
    track_right <= track_right_next;
    track_clamped <= track_clamped_next;
    track_weight <= track_weight_next;
    if (en_pipe & d2_valid & ~d2.direct) begin
      chroma_back2 <= chroma_back1;
      chroma_back1 <= d2.chroma;
    end
  end

  // D2: products and chroma blend

  logic [H_TAPS-1:0][PW-1:0] products;
  logic [9:0] blend_a;
  logic [9:0] blend_b;
  logic [4:0] blend_w;

  always_comb begin
    for (int t = 0; t < H_TAPS; t++) begin
      logic signed [10:0] pixel;
      logic signed [PW-1:0] product;
      pixel = signed'({1'b0, d2.direct ? window_luma[t] : d2.luma});
      product = signed'(coef2[t]) * pixel;
      products[t] = product;
    end
    if (d2.direct) begin
      blend_a = d2.chroma_left ? window_chroma[LEFT-1] : window_chroma[LEFT];
      blend_b = d2.chroma_left ? window_chroma[LEFT+1] : window_chroma[LEFT+2];
      blend_w = d2.chroma_weight;
    end else begin
      blend_a = chroma_back2;
      blend_b = d2.chroma;
      blend_w = track_weight[track_parity];
    end
  end

  logic [H_TAPS-1:0][PW-1:0] prod3;
  logic [9:0]  chroma3;
  logic        fire3;
  logic [9:0]  d3_prev_chroma;

  always_ff @(posedge clk) begin
    if (en_pipe) begin
      d3 <= d2;
      prod3 <= products;
      chroma3 <= blend(blend_a, blend_b, blend_w);
      fire3 <= track_fire;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d3_valid <= 1'b0;
    end else if (flush) begin
      d3_valid <= 1'b0;
    end else if (en_pipe) begin
      d3_valid <= d2_valid;
    end
  end

  // D3: direct sum or transposed accumulation, and the output register

  logic [H_TAPS-1:0][AW-1:0] bank;
  logic signed [KW-1:0]      tail_k;

  logic [H_TAPS-1:0][AW-1:0] fb_sum;
  logic [H_TAPS-1:0][9:0]    fb_chroma;
  logic [H_TAPS-1:0]         fb_valid;
  logic [H_TAPS-1:0]         fb_first;
  logic [H_TAPS-1:0]         fb_last;
  logic [2:0]                fb_count;
  logic                      fb_stream;
  logic                      fb_frame_first;
  logic                      fb_frame_last;
  logic                      fb_busy;

  logic                      out_valid;

  logic [13:0]               out_width3;
  logic                      d3_trans;
  logic                      run_in_range;
  logic                      d3_run_emit;
  logic                      d3_pair_out;
  logic                      d3_may_out;
  logic                      d3_needs_out;
  logic                      line_busy;
  logic                      d3_step;
  logic                      line_end_step;
  logic signed [AW-1:0]      direct_sum;
  logic signed [KW-1:0]      tail_next;

  logic [H_TAPS-1:0][AW-1:0] bank_next;

  logic [H_TAPS-1:0][AW-1:0] fb_sum_load;
  logic [H_TAPS-1:0][9:0]    fb_chroma_load;
  logic [H_TAPS-1:0]         fb_valid_load;
  logic [H_TAPS-1:0]         fb_first_load;
  logic [H_TAPS-1:0]         fb_last_load;
  logic [2:0]                fb_count_load;

  logic [PAIR_DEPTH-1:0][9:0] pair_data;
  logic [PAIR_BITS-1:0]       pair_count;
  logic                       pair_luma;
  logic                       pair_lost;
  logic                       pair_drain;

  logic                       pair_empty;
  logic                       pair_full;
  logic                       d3_fire;
  logic                       pair_pop;
  logic                       pair_push;
  logic                       pair_push_luma;
  logic                       pair_accept;
  logic [9:0]                 d3_luma;
  logic [9:0]                 pair_chroma;
  logic [PAIR_BITS-1:0]       pair_count_next;
  logic                       pair_luma_next;
  logic                       pair_lost_next;
  logic [PAIR_DEPTH-1:0][9:0] pair_data_next;

  assign out_width3 = act_out_width[d3.stream];
  assign d3_trans = d3_valid & ~d3.direct;
  assign d3_run_emit = d3_trans & ~d3.first & d3.advance & run_in_range;
  assign d3_needs_out = (d3_valid & d3.direct) | (d3_trans & d3_pair_out);
  assign fb_busy = fb_count != 3'd0;
  assign line_busy = fb_busy | pair_drain;
  assign en_out = ~out_valid | hpix_ready;

  // The pipeline waits on any pixel that may leave, so that its enable does not hang on the
  // pairing queue. Only a luma that waits in the queue is held without need.
  assign d3_may_out = (d3_valid & d3.direct) | (d3_trans & (d3_run_emit | (pair_luma & fire3)));
  assign en_pipe = ~(d3_may_out & (line_busy | ~en_out)) & ~(d3_trans & ((d3.last & fb_busy) | pair_drain));
  assign d3_step = en_pipe & d3_trans;

  // d3_step on a line's last pixel, written out so that the flush buffer's wide load does not
  // hang on the pipeline enable
  assign line_end_step = d3_trans & d3.last & ~line_busy & (en_out | ~d3_may_out);
  assign tail_next = d3.first ? TAIL_START : tail_k + KW'(d3.advance);

  always_comb begin
    direct_sum = ROUND;
    for (int t = 0; t < H_TAPS; t++) begin
      direct_sum = direct_sum + AW'(signed'(prod3[t]));
    end
  end

  always_comb begin
    for (int t = 0; t < H_TAPS; t++) begin
      logic signed [AW-1:0] base;
      if (d3.first) begin
        base = ROUND;
      end else if (d3.advance) begin
        base = (t == 0) ? ROUND : signed'(bank[(t == 0) ? 0 : t - 1]);
      end else begin
        base = signed'(bank[t]);
      end
      bank_next[t] = base + AW'(signed'(prod3[t]));
    end
  end

  // Output pairing queue
  //
  // Luma leaves the bank and chroma fires in output order, at most one of each per input pixel, so
  // the queue holds whichever half came first: chromas while pair_luma is low, rounded lumas while
  // it is high. The two steps may disagree, and the depth covers a drift of DRIFT outputs between
  // them over a line. Past that, the output that does not fit and the rest of its line get chroma 0.

  assign pair_empty = pair_count == PAIR_BITS'(0);
  assign pair_full = pair_count == PAIR_BITS'(PAIR_DEPTH);
  assign d3_fire = fire3 & ~pair_lost;
  assign d3_luma = clamp_luma(signed'(bank[H_TAPS-1]));

  always_comb begin
    if (pair_luma) begin
      d3_pair_out = d3_fire | (d3_run_emit & pair_full);
      pair_pop = d3_pair_out;
      pair_push_luma = 1'b1;
      pair_push = d3_run_emit;
    end else begin
      d3_pair_out = d3_run_emit & (~pair_empty | d3_fire | pair_lost);
      pair_pop = d3_run_emit & ~pair_empty;
      pair_push_luma = d3_run_emit & pair_empty & ~d3_fire & ~pair_lost;
      pair_push = pair_push_luma | (d3_fire & ~(d3_run_emit & pair_empty));
    end
  end

  assign pair_accept = pair_push & (~pair_full | pair_pop);
  assign pair_chroma = (~pair_luma & ~pair_empty) ? pair_data[0] : (d3_fire ? chroma3 : 10'd0);
  assign pair_count_next = pair_count + PAIR_BITS'(pair_accept) - PAIR_BITS'(pair_pop);
  assign pair_luma_next = pair_luma ? (pair_count_next != PAIR_BITS'(0)) : pair_push_luma;
  assign pair_lost_next = pair_lost | (pair_push & ~pair_accept) | (pair_luma & pair_pop & ~d3_fire);

  always_comb begin
    logic [PAIR_BITS-1:0] slot;
    pair_data_next = pair_data;
    if (pair_pop) begin
      for (int j = 0; j < PAIR_DEPTH - 1; j++) begin
        pair_data_next[j] = pair_data[j + 1];
      end
    end
    slot = pair_count - PAIR_BITS'(pair_pop);
    for (int j = 0; j < PAIR_DEPTH; j++) begin
      if (pair_accept & (slot == PAIR_BITS'(j))) begin
        pair_data_next[j] = pair_push_luma ? d3_luma : chroma3;
      end
    end
  end

  // Lumas still waiting at the end of a line are all clamped outputs, and they leave ahead of the
  // flush buffer with the line-end chroma of their parity, which the flush buffer's first two
  // entries hold whether or not they are valid.
  logic pair_drain_pop;

  assign pair_drain_pop = pair_drain & en_out;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_count <= PAIR_BITS'(0);
      pair_luma <= 1'b0;
      pair_lost <= 1'b0;
      pair_drain <= 1'b0;
    end else if (flush) begin
      pair_count <= PAIR_BITS'(0);
      pair_luma <= 1'b0;
      pair_lost <= 1'b0;
      pair_drain <= 1'b0;
    end else if (d3_step & d3.first) begin
      pair_count <= PAIR_BITS'(0);
      pair_luma <= 1'b0;
      pair_lost <= 1'b0;
    end else if (d3_step) begin
      pair_count <= pair_count_next;
      pair_luma <= pair_luma_next;
      pair_lost <= pair_lost_next;
      pair_drain <= d3.last & pair_luma_next;
    end else if (pair_drain_pop) begin
      pair_count <= pair_count - PAIR_BITS'(1);
      if (pair_count == PAIR_BITS'(1)) begin
        pair_luma <= 1'b0;
        pair_drain <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (d3_step & ~d3.first) begin
      pair_data <= pair_data_next;
    end else if (pair_drain_pop) begin
      for (int j = 0; j < PAIR_DEPTH - 1; j++) begin
        pair_data[j] <= pair_data[j + 1];
      end
    end
  end

  // Output index of the next transposed pixel
  logic [13:0] pair_x;
  logic [13:0] pair_width;

  assign pair_width = pair_drain ? act_out_width[fb_stream] : out_width3;

  always_ff @(posedge clk) begin
    if (d3_step & d3.first) begin
      pair_x <= 14'd0;
    end else if ((d3_step & d3_pair_out) | pair_drain_pop) begin
      pair_x <= pair_x + 14'd1;
    end
  end

  always_comb begin
    fb_count_load = 3'd0;
    for (int e = 0; e < H_TAPS; e++) begin
      logic signed [KW-1:0] k;
      logic [KW-1:0] k_next;
      k = tail_next + KW'(e);
      k_next = 15'(k) + 15'd1;
      fb_sum_load[e] = bank_next[H_TAPS-1-e];
      if (~pair_luma_next & (4'(e) < pair_count_next)) begin
        fb_chroma_load[e] = pair_data_next[e];
      end else if (pair_lost_next) begin
        fb_chroma_load[e] = 10'd0;
      end else if (k[0] == d3.column[0]) begin
        fb_chroma_load[e] = d3.chroma;
      end else begin
        fb_chroma_load[e] = d3_prev_chroma;
      end
      fb_valid_load[e] = ~k[KW-1] & (15'(k) < {1'b0, out_width3});
      fb_first_load[e] = k == 0;
      fb_last_load[e] = fb_valid_load[e] & ((e == H_TAPS - 1) | (k_next >= {1'b0, out_width3}));
      if (fb_valid_load[e]) begin
        fb_count_load = 3'(e + 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (d3_step) begin
      bank <= bank_next;
      tail_k <= tail_next;
      run_in_range <= ~tail_next[KW-1] & (15'(tail_next) < {1'b0, out_width3});
      d3_prev_chroma <= d3.chroma;
    end
  end

  // Line-end flush buffer, emptied ahead of any later output

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fb_count <= 3'd0;
    end else if (flush) begin
      fb_count <= 3'd0;
    end else if (line_end_step) begin
      fb_count <= fb_count_load;
    end else if (fb_busy & en_out & ~pair_drain) begin
      fb_count <= fb_count - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (line_end_step) begin
      fb_sum <= fb_sum_load;
      fb_chroma <= fb_chroma_load;
      fb_valid <= fb_valid_load;
      fb_first <= fb_first_load;
      fb_last <= fb_last_load;
      fb_stream <= d3.stream;
      fb_frame_first <= d3.frame_first;
      fb_frame_last <= d3.frame_last;
    end else if (fb_busy & en_out & ~pair_drain) begin
      for (int e = 0; e < H_TAPS - 1; e++) begin
        fb_sum[e] <= fb_sum[e + 1];
        fb_chroma[e] <= fb_chroma[e + 1];
        fb_valid[e] <= fb_valid[e + 1];
        fb_first[e] <= fb_first[e + 1];
        fb_last[e] <= fb_last[e + 1];
      end
    end
  end

  // Output register

  logic out_from_fb;
  logic out_from_d3;

  assign out_from_fb = fb_busy & en_out & fb_valid[0] & ~pair_drain;
  assign out_from_d3 = en_pipe & d3_needs_out;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (flush) begin
      out_valid <= 1'b0;
    end else if (pair_drain_pop | out_from_fb | out_from_d3) begin
      out_valid <= 1'b1;
    end else if (en_out) begin
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_drain_pop) begin
      hpix_luma <= pair_data[0];
      hpix_chroma <= (pair_x[0] != tail_k[0]) ? fb_chroma[1] : fb_chroma[0];
      hpix_stream <= fb_stream;
      hpix_line_first <= pair_x == 14'd0;
      hpix_line_last <= {1'b0, pair_x} + 15'd1 == {1'b0, pair_width};
      hpix_frame_first <= fb_frame_first;
      hpix_frame_last <= fb_frame_last;
    end else if (out_from_fb) begin
      hpix_luma <= clamp_luma(signed'(fb_sum[0]));
      hpix_chroma <= fb_chroma[0];
      hpix_stream <= fb_stream;
      hpix_line_first <= fb_first[0];
      hpix_line_last <= fb_last[0];
      hpix_frame_first <= fb_frame_first;
      hpix_frame_last <= fb_frame_last;
    end else if (out_from_d3) begin
      hpix_stream <= d3.stream;
      hpix_frame_first <= d3.frame_first;
      hpix_frame_last <= d3.frame_last;
      if (d3.direct) begin
        hpix_luma <= clamp_luma(direct_sum);
        hpix_chroma <= chroma3;
        hpix_line_first <= d3.first;
        hpix_line_last <= d3.last;
      end else begin
        hpix_luma <= pair_luma ? pair_data[0] : d3_luma;
        hpix_chroma <= pair_chroma;
        hpix_line_first <= pair_x == 14'd0;
        hpix_line_last <= {1'b0, pair_x} + 15'd1 == {1'b0, pair_width};
      end
    end
  end

  assign hpix_valid = out_valid;

  // Border sums, a pass per frame in free macro slots
  //
  // A walker steps through the border pixels' positions, left from pixel -1 and then right from the
  // last pixel, one pixel a cycle whenever its phase is 0 or the macro grants the read. Each word is
  // captured in the next cycle and added in the one after, so the pass takes about a cycle per
  // border pixel. Pixel 0 sits at phase 0 and seeds the left sums with word 0. Only the last pixel's
  // fraction places the right border, and a radix-4 multiply finds it during the left walk.
  //
  // Above 3 taps a pass covers up to 20 (4 taps) or 32 (6 taps) positions, and two passes back to
  // back leave the second stream's first output line little or no time when both streams start
  // frames a line apart. There the pass starts on the frame start itself, and while the two streams'
  // inverse steps and input widths are equal it loads both streams' sums, so a frame that starts
  // during it needs no pass of its own.

  border_state_t             bs_state;
  logic [1:0]                bs_pending;
  logic                      bs_stream;
  logic [16:0]               bs_step;
  logic signed [20:0]        bs_position;
  logic [5:0]                bs_count;
  logic                      bs_restart;
  logic [11:0]               bs_multiplier;
  logic [15:0]               bs_product;
  logic [2:0]                bs_bits;
  logic [H_TAPS-1:0][CW-1:0] bs_sum;
  logic [1:0]                write_first;
  logic [1:0]                write_last;

  logic                      bs_fetch_valid;
  logic                      bs_fetch_zero;
  logic signed [4:0]         bs_fetch_offset;
  logic                      bs_fetch_first;
  logic                      bs_add_valid;
  logic [63:0]               bs_add_word;
  logic signed [4:0]         bs_add_offset;
  logic                      bs_add_first;

  logic [1:0]                bs_request;
  logic                      bs_start;
  logic                      share_write;
  logic                      bs_left;
  logic                      bs_walking;
  logic signed [4:0]         bs_whole;
  logic [4:0]                bs_phase;
  logic signed [20:0]        bs_position_next;
  logic signed [4:0]         bs_whole_next;
  logic                      bs_in_range;
  logic                      bs_next_out;
  logic                      bs_issue;
  logic                      bs_walk_end;
  logic                      bs_product_done;
  logic                      bs_finish;
  logic                      bs_ready;
  logic [H_TAPS-1:0][CW-1:0] bs_sum_next;

  assign bs_request = bs_pending | (LONG_PASS ? frame_start : 2'b00);
  assign bs_start = (bs_state == BS_IDLE) & (bs_request != 2'b00);
  assign bs_left = bs_state == BS_LEFT;
  assign bs_walking = bs_left | (bs_state == BS_RIGHT);
  assign bs_whole = bs_position[20:16];
  assign bs_phase = bs_position[15:11];
  assign bs_position_next = bs_left ? bs_position - 21'(bs_step) : bs_position + 21'(bs_step);
  assign bs_whole_next = bs_position_next[20:16];
  assign bs_in_range = (bs_left ? (bs_whole >= BORDER_LEFT) : (bs_whole <= BORDER_RIGHT))
                     & (bs_count != 6'(BORDER_LIMIT));
  assign bs_next_out = (bs_left ? (bs_whole_next < BORDER_LEFT) : (bs_whole_next > BORDER_RIGHT))
                     | (bs_count == 6'(BORDER_LIMIT - 1));
  assign bcoef_req = bs_walking & bs_in_range & (bs_phase != 5'd0);
  assign bcoef_phase = bs_phase;
  assign bs_issue = bs_walking & bs_in_range & ((bs_phase == 5'd0) | bcoef_grant);
  assign bs_walk_end = bs_walking & (~bs_in_range | (bs_issue & bs_next_out));
  assign bs_product_done = bs_bits == 3'd0;
  assign bs_finish = (bs_state == BS_FINISH) & ~bs_fetch_valid;

  // A line's first pixel needs only the left sums, which load at the turn, and its last pixel comes
  // at least a line's width later. So above 3 taps the sums count as valid once the walk has ended,
  // up to two cycles before the right sums load.
  assign bs_ready = LONG_PASS ? (bs_state == BS_RIGHT) & bs_walk_end : bs_finish;

  always_comb begin
    for (int t = 0; t < H_TAPS; t++) begin
      logic signed [5:0] index;
      logic signed [CW-1:0] addend;
      index = 6'(t) + 6'(bs_add_offset);
      addend = '0;
      for (int u = 0; u < H_TAPS; u++) begin
        if (index == 6'(u)) begin
          addend = tap_of(bs_add_word, u);
        end
      end
      if (~bs_add_valid) begin
        bs_sum_next[t] = bs_sum[t];
      end else if (bs_add_first) begin
        bs_sum_next[t] = addend;
      end else begin
        bs_sum_next[t] = bs_sum[t] + addend;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bs_state <= BS_IDLE;
      bs_pending <= 2'b00;
      border_valid <= 2'b00;
      bs_fetch_valid <= 1'b0;
      bs_add_valid <= 1'b0;
    end else if (flush) begin
      bs_state <= BS_IDLE;
      bs_pending <= 2'b00;
      border_valid <= 2'b00;
      bs_fetch_valid <= 1'b0;
      bs_add_valid <= 1'b0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (frame_start[s]) begin
          bs_pending[s] <= 1'b1;
          border_valid[s] <= 1'b0;
        end
      end
      bs_fetch_valid <= bs_issue;
      bs_add_valid <= bs_fetch_valid;
      case (bs_state)
        BS_IDLE: begin
          if (bs_start) begin
            bs_state <= BS_LEFT;
            if (bs_request[0]) begin
              bs_pending[0] <= bs_pending[0] & frame_start[0];
            end else begin
              bs_pending[1] <= bs_pending[1] & frame_start[1];
            end
          end
        end
        BS_LEFT: begin
          if (bs_walk_end) begin
            bs_state <= bs_product_done ? BS_RIGHT : BS_TURN;
          end
        end
        BS_TURN: begin
          if (bs_product_done) begin
            bs_state <= BS_RIGHT;
          end
        end
        BS_RIGHT: begin
          if (bs_walk_end) begin
            bs_state <= BS_FINISH;
          end
        end
        default: begin
          if (bs_finish) begin
            bs_state <= BS_IDLE;
          end
        end
      endcase
      if (bs_ready) begin
        border_valid[bs_stream] <= ~(bs_pending[bs_stream] | frame_start[bs_stream]);
        if (share_write & (bs_pending[~bs_stream] | frame_start[~bs_stream])) begin
          border_valid[~bs_stream] <= 1'b1;
          bs_pending[~bs_stream] <= 1'b0;
        end
      end
    end
  end

  // Walker and multiply
  logic bs_turn;

  assign bs_turn = ((bs_left & bs_walk_end) | (bs_state == BS_TURN)) & bs_product_done;

  always_ff @(posedge clk) begin
    if (bs_start) begin
      bs_stream <= ~bs_request[0];
      bs_step <= act_h_step_inv[~bs_request[0]];
      bs_position <= -21'(act_h_step_inv[~bs_request[0]]);
      bs_count <= 6'd1;
      bs_multiplier <= act_in_width[~bs_request[0]] - 12'd1;
      bs_product <= 16'd0;
      bs_bits <= 3'd6;
    end else begin
      if (bs_turn) begin
        bs_position <= {5'd0, bs_product};
        bs_count <= 6'd0;
      end else if (bs_issue) begin
        bs_position <= bs_position_next;
        bs_count <= bs_count + 6'd1;
      end
      if (~bs_product_done) begin
        bs_product <= (bs_product << 2) + (bs_multiplier[11] ? {bs_step[14:0], 1'b0} : 16'd0)
                    + (bs_multiplier[10] ? bs_step[15:0] : 16'd0);
        bs_multiplier <= bs_multiplier << 2;
        bs_bits <= bs_bits - 3'd1;
      end
    end
    if (bs_turn) begin
      bs_restart <= 1'b1;
    end else if (bs_issue) begin
      bs_restart <= 1'b0;
    end
  end

  // Read, capture and add
  always_ff @(posedge clk) begin
    if (bs_issue) begin
      bs_fetch_zero <= bs_phase == 5'd0;
      bs_fetch_offset <= bs_whole;
      bs_fetch_first <= bs_restart & ~bs_left;
    end
    if (bs_fetch_valid) begin
      bs_add_word <= bs_fetch_zero ? coef_word0 : coef_data;
      bs_add_offset <= bs_fetch_offset;
      bs_add_first <= bs_fetch_first;
    end
    if (bs_start) begin
      for (int t = 0; t < H_TAPS; t++) begin
        bs_sum[t] <= tap_of(coef_word0, t);
      end
    end else begin
      bs_sum <= bs_sum_next;
    end
  end

  // Shared pass, while the geometry has matched since the pass started

  if (LONG_PASS) begin : g_share
    logic geometry_match;
    logic bs_share;

    assign geometry_match = act_two_stream & (act_h_step_inv[0] == act_h_step_inv[1])
                          & (act_in_width[0] == act_in_width[1]);
    assign share_write = bs_share & geometry_match;

    always_ff @(posedge clk) begin
      bs_share <= geometry_match & (bs_start | bs_share);
    end
  end else begin : g_single
    assign share_write = 1'b0;
  end

  // Per-stream sums load once per frame, so their banks are clock gated

  for (genvar s = 0; s < 2; s++) begin : g_border_bank
    logic first_clk;
    logic last_clk;

    assign write_first[s] = bs_add_valid & bs_add_first & ((bs_stream == 1'(s)) | share_write);
    assign write_last[s] = bs_finish & ((bs_stream == 1'(s)) | share_write);

    clock_gate u_first_gate (
      .clk         (clk),
      .enable      (write_first[s]),
      .test_enable (scan_en),
      .gated_clk   (first_clk)
    );

    clock_gate u_last_gate (
      .clk         (clk),
      .enable      (write_last[s]),
      .test_enable (scan_en),
      .gated_clk   (last_clk)
    );

    logic [H_TAPS-1:0][CW-1:0] first_bank;
    logic [H_TAPS-1:0][CW-1:0] last_bank;

    always_ff @(posedge first_clk) begin
      first_bank <= bs_sum;
    end

    always_ff @(posedge last_clk) begin
      last_bank <= bs_sum_next;
    end

    assign first_sum[s] = first_bank;
    assign last_sum[s] = last_bank;
  end

  // Checks

  assert property (@(posedge clk) disable iff (!rst_n) !(hcoef_read && hcoef_hold));
  assert property (@(posedge clk) disable iff (!rst_n) !(move12 && d1.direct && d1.first && in_mode == IN_WINDOW));
  assert property (@(posedge clk) disable iff (!rst_n) !(queue_push && !queue_pop && queue_count == 2'(QUEUE)));
  assert property (@(posedge clk) disable iff (!rst_n) !(window_load && queue_count != 2'd0));

endmodule
