// Horizontal scaler: polyphase luma in direct or transposed form, 2-tap chroma
//
// A line whose stream has a step of 1.0 or less runs in direct form. A phase generator issues one token
// per output pixel, the token reads its coefficient word on the way, and meets a window of input pixels
// that shifts whenever the phase carries; a prefill buffer collects the start of the next line while
// the last outputs of a line use replicated edge pixels. Above 1.0 every input pixel is a token of the
// transposed form and its products go into a bank of output accumulators. Its chroma is placed by h_step
// as in the direct form: a chroma engine walks the line's outputs, reads the two stored lines of each
// sample column again from the line store, and queues the chroma for the luma of each parity. The
// replicated border pixels' coefficients are summed once per frame and ride on the first and last pixel
// of every line.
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

  input  logic             ipix_stream,
  input  logic [12:0]      ipix_line,
  input  logic             ipix_first_line,
  input  logic [1:0]       ipix_bank,
  input  logic [8:0]       ipix_row,
  output logic             chroma_hold,
  input  logic             line_start,
  input  logic             line_start_stream,
  input  logic [4:0]       line_start_phase,
  input  logic [1:0]       line_start_tag,
  output logic [1:0]       cread_valid,
  output logic [1:0][1:0]  cread_bank,
  output logic [1:0][8:0]  cread_row,
  input  logic [3:0]       cread_free,
  input  logic [1:0][31:0] cread_word,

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
  localparam int CHROMA_DEPTH = 8;
  localparam int CHROMA_BITS = $clog2(CHROMA_DEPTH + 1);
  localparam int SPILL = LEFT - 1;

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

  // ((32 - w) * a + w * b + 16) >> 5, written as a + ((w * (b - a) + 16) >> 5) with one multiply
  function automatic logic [9:0] blend(input logic [9:0] a, input logic [9:0] b, input logic [4:0] w);
    logic signed [16:0] step;
    step = signed'({1'b0, w}) * (signed'({1'b0, b}) - signed'({1'b0, a})) + 17'sd16;
    return a + step[14:5];
  endfunction

  // Last column of a line, as the input counts its pixels (a width of 0 or 1 gives one pixel)
  function automatic logic [11:0] last_column(input logic [11:0] width);
    return (width[11:1] == 11'd0) ? 12'd0 : width - 12'd1;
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
  logic [1:0] count_valid;
  logic [1:0][13:0] stream_count;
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
          vpix_ready = d0_free & ~gen_active & ~gen_pending & border_valid[head_stream]
                     & count_valid[head_stream];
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
  logic        trans_frame_first;
  logic        trans_frame_last;
  logic [17:0] trans_sum;
  token_t      trans_token;

  assign trans_first = in_mode == IN_NEXT;
  assign trans_sum = {2'b00, trans_frac} + {1'b0, act_h_step_inv[trans_stream]};

  always_comb begin
    trans_token = '0;
    trans_token.luma = vpix_luma;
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

  // D2: products and direct-form chroma blend

  logic [H_TAPS-1:0][PW-1:0] products;
  logic [9:0] blend_a;
  logic [9:0] blend_b;

  always_comb begin
    for (int t = 0; t < H_TAPS; t++) begin
      logic signed [10:0] pixel;
      logic signed [PW-1:0] product;
      pixel = signed'({1'b0, d2.direct ? window_luma[t] : d2.luma});
      product = signed'(coef2[t]) * pixel;
      products[t] = product;
    end
    blend_a = d2.chroma_left ? window_chroma[LEFT-1] : window_chroma[LEFT];
    blend_b = d2.chroma_left ? window_chroma[LEFT+1] : window_chroma[LEFT+2];
  end

  logic [H_TAPS-1:0][PW-1:0] prod3;
  logic [9:0]  chroma3;

  always_ff @(posedge clk) begin
    if (en_pipe) begin
      d3 <= d2;
      prod3 <= products;
      chroma3 <= blend(blend_a, blend_b, d2.chroma_weight);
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

  // Output count of a transposed line
  //
  // Each stream's count, min(out_width, m_last - o + 1), is formed once a frame with a radix-4
  // multiply of the last column by the inverse step, within 16 cycles of the frame start. The same
  // register sets the number of chroma values the engine walks and the number of luma outputs a
  // line gives, so the two cannot disagree whatever the registers hold. A transposed line's first
  // pixel and the engine both wait until the count is valid.
  logic [1:0]       count_pending;
  logic             count_busy;
  logic             count_stream;
  logic [2:0]       count_steps;
  logic [11:0]      count_multiplier;
  logic [16:0]      count_inverse;
  logic [28:0]      count_product;
  logic [13:0]      count_result;

  always_comb begin
    count_result = {1'b0, count_product[28:16]} + 14'(LEFT + 1);
    if (count_result > act_out_width[count_stream]) begin
      count_result = act_out_width[count_stream];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_pending <= 2'b00;
      count_busy <= 1'b0;
      count_valid <= 2'b00;
    end else if (flush) begin
      count_pending <= 2'b00;
      count_busy <= 1'b0;
    end else begin
      if (~count_busy & (count_pending != 2'b00)) begin
        count_busy <= 1'b1;
        count_pending[~count_pending[0]] <= 1'b0;
      end else if (count_busy & (count_steps == 3'd0)) begin
        count_busy <= 1'b0;
        count_valid[count_stream] <= 1'b1;
      end
      for (int s = 0; s < 2; s++) begin
        if (frame_start[s]) begin
          count_pending[s] <= 1'b1;
          count_valid[s] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (~count_busy) begin
      count_stream <= ~count_pending[0];
      count_multiplier <= last_column(act_in_width[~count_pending[0]]);
      count_inverse <= act_h_step_inv[~count_pending[0]];
      count_product <= 29'd0;
      count_steps <= 3'd6;
    end else if (count_steps != 3'd0) begin
      count_product <= (count_product << 2) + (count_multiplier[11] ? {11'd0, count_inverse, 1'b0} : 29'd0)
                     + (count_multiplier[10] ? {12'd0, count_inverse} : 29'd0);
      count_multiplier <= count_multiplier << 2;
      count_steps <= count_steps - 3'd1;
    end else begin
      stream_count[count_stream] <= count_result;
    end
  end

  // D3: direct sum or transposed accumulation, and the output register

  logic [H_TAPS-1:0][AW-1:0] bank;
  logic signed [KW-1:0]      tail_k;

  logic [H_TAPS-1:0][AW-1:0] fb_sum;
  logic [H_TAPS-1:0]         fb_valid;
  logic [H_TAPS-1:0]         fb_first;
  logic [H_TAPS-1:0]         fb_last;
  logic [2:0]                fb_count;
  logic                      fb_stream;
  logic                      fb_frame_first;
  logic                      fb_frame_last;
  logic                      fb_busy;
  logic                      fb_shift;
  logic [13:0]               pad_count;
  logic [13:0]               pad_load;
  logic                      pad_shift;

  logic                      out_valid;

  logic [13:0]               line_count3;
  logic                      d3_trans;
  logic                      run_in_range;
  logic                      d3_run_emit;
  logic                      d3_needs_out;
  logic                      d3_out_wait;
  logic                      d3_step;
  logic                      line_end_step;
  logic                      spill_busy;
  logic                      d3_spill;
  logic                      spill_pop;
  logic [9:0]                spill_luma;
  logic                      spill_parity;
  logic                      spill_stream;
  logic                      spill_line_first;
  logic                      spill_line_last;
  logic                      spill_frame_first;
  logic                      spill_frame_last;
  logic signed [AW-1:0]      direct_sum;
  logic signed [KW-1:0]      tail_next;

  logic [H_TAPS-1:0][AW-1:0] bank_next;

  logic [H_TAPS-1:0][AW-1:0] fb_sum_load;
  logic [H_TAPS-1:0]         fb_valid_load;
  logic [H_TAPS-1:0]         fb_first_load;
  logic [H_TAPS-1:0]         fb_last_load;
  logic [2:0]                fb_count_load;

  logic [1:0][CHROMA_DEPTH-1:0][9:0] chroma_queue;
  logic [1:0][CHROMA_BITS-1:0]       chroma_count;
  logic [1:0]                        chroma_push;
  logic [1:0]                        chroma_pop;
  logic [9:0]                        chroma_new;
  logic [9:0]                        chroma_next;
  logic [1:0]                        chroma_push_next;
  logic                              fb_parity;
  logic                              d3_chroma_ready;
  logic                              fb_chroma_ready;

  // A transposed output waits for its chroma, which the chroma engine queues per output parity.
  assign d3_chroma_ready = chroma_count[tail_k[0]] != CHROMA_BITS'(0);
  assign fb_chroma_ready = chroma_count[fb_parity] != CHROMA_BITS'(0);

  assign line_count3 = stream_count[d3.stream];
  assign d3_trans = d3_valid & ~d3.direct;
  assign d3_run_emit = d3_trans & ~d3.first & d3.advance & run_in_range;
  assign d3_needs_out = (d3_valid & d3.direct) | d3_run_emit;
  assign d3_out_wait = fb_busy | spill_busy | ~en_out | (d3_trans & ~d3_chroma_ready);
  assign fb_busy = (fb_count != 3'd0) | (pad_count != 14'd0);
  assign fb_shift = (fb_count != 3'd0) & en_out & (~fb_valid[0] | fb_chroma_ready);
  assign pad_shift = (fb_count == 3'd0) & (pad_count != 14'd0) & en_out & fb_chroma_ready;
  assign en_out = ~out_valid | hpix_ready;
  assign en_pipe = ~(d3_needs_out & d3_out_wait & ~d3_spill) & ~(d3_trans & d3.last & (fb_busy | spill_busy));
  assign d3_step = en_pipe & d3_trans;

  // d3_step on a line's last pixel, written out so that the flush buffer's wide load does not
  // hang on the pipeline enable
  assign line_end_step = d3_trans & d3.last & ~fb_busy & ~spill_busy & ~(d3_run_emit & (~en_out | ~d3_chroma_ready));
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

  always_comb begin
    fb_count_load = 3'd0;
    for (int e = 0; e < H_TAPS; e++) begin
      logic signed [KW-1:0] k;
      logic [KW-1:0] k_next;
      k = tail_next + KW'(e);
      k_next = 15'(k) + 15'd1;
      fb_sum_load[e] = bank_next[H_TAPS-1-e];
      fb_valid_load[e] = ~k[KW-1] & (15'(k) < {1'b0, line_count3});
      fb_first_load[e] = k == 0;
      fb_last_load[e] = fb_valid_load[e] & (k_next >= {1'b0, line_count3});
      if (fb_valid_load[e]) begin
        fb_count_load = 3'(e + 1);
      end
    end
  end

  // Outputs past the flush buffer, up to the line's count
  //
  // A line gives fewer outputs than its count only with an inverse step above 1.0, where the
  // position gains at most one output a pixel. The missing outputs are sent with luma 0 so that the
  // line still takes all of its chroma.
  always_comb begin
    logic signed [KW:0] span;
    span = signed'({2'b00, line_count3}) - {tail_next[KW-1], tail_next} - (KW+1)'(H_TAPS);
    pad_load = (span > 0) ? span[13:0] : 14'd0;
  end

  always_ff @(posedge clk) begin
    if (d3_step) begin
      bank <= bank_next;
      tail_k <= tail_next;
      run_in_range <= ~tail_next[KW-1] & (15'(tail_next) < {1'b0, line_count3});
    end
  end

  // Line-end flush buffer, emptied ahead of any later output

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fb_count <= 3'd0;
      pad_count <= 14'd0;
    end else if (flush) begin
      fb_count <= 3'd0;
      pad_count <= 14'd0;
    end else if (line_end_step) begin
      fb_count <= fb_count_load;
      pad_count <= pad_load;
    end else if (fb_shift) begin
      fb_count <= fb_count - 3'd1;
    end else if (pad_shift) begin
      pad_count <= pad_count - 14'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (line_end_step) begin
      fb_sum <= fb_sum_load;
      fb_valid <= fb_valid_load;
      fb_first <= fb_first_load;
      fb_last <= fb_last_load;
      fb_stream <= d3.stream;
      fb_frame_first <= d3.frame_first;
      fb_frame_last <= d3.frame_last;
      fb_parity <= tail_next[0];
    end else if (fb_shift | pad_shift) begin
      fb_parity <= ~fb_parity;
      for (int e = 0; e < H_TAPS - 1; e++) begin
        fb_sum[e] <= fb_sum[e + 1];
        fb_valid[e] <= fb_valid[e + 1];
        fb_first[e] <= fb_first[e + 1];
        fb_last[e] <= fb_last[e + 1];
      end
    end
  end

  // Output register

  logic out_from_fb;
  logic out_from_d3;

  assign out_from_fb = fb_shift & fb_valid[0];
  assign out_from_d3 = en_pipe & d3_needs_out & ~d3_spill;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (flush) begin
      out_valid <= 1'b0;
    end else if (out_from_fb | pad_shift | spill_pop | out_from_d3) begin
      out_valid <= 1'b1;
    end else if (en_out) begin
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (out_from_fb) begin
      hpix_luma <= clamp_luma(signed'(fb_sum[0]));
      hpix_chroma <= chroma_queue[fb_parity][0];
      hpix_stream <= fb_stream;
      hpix_line_first <= fb_first[0];
      hpix_line_last <= fb_last[0];
      hpix_frame_first <= fb_frame_first;
      hpix_frame_last <= fb_frame_last;
    end else if (pad_shift) begin
      hpix_luma <= 10'd0;
      hpix_chroma <= chroma_queue[fb_parity][0];
      hpix_stream <= fb_stream;
      hpix_line_first <= 1'b0;
      hpix_line_last <= pad_count == 14'd1;
      hpix_frame_first <= fb_frame_first;
      hpix_frame_last <= fb_frame_last;
    end else if (spill_pop) begin
      hpix_luma <= spill_luma;
      hpix_chroma <= chroma_queue[spill_parity][0];
      hpix_stream <= spill_stream;
      hpix_line_first <= spill_line_first;
      hpix_line_last <= spill_line_last;
      hpix_frame_first <= spill_frame_first;
      hpix_frame_last <= spill_frame_last;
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
        hpix_luma <= clamp_luma(signed'(bank[H_TAPS-1]));
        hpix_chroma <= chroma_queue[tail_k[0]][0];
        hpix_line_first <= tail_k == 0;
        hpix_line_last <= 15'(tail_k) + 15'd1 == {1'b0, line_count3};
      end
    end
  end

  assign hpix_valid = out_valid;

  // Spill queue for the first outputs of a transposed line
  //
  // The flush buffer sends the last H_TAPS outputs of a line while the next line's first pixels
  // come in, and from 5 taps a line's first output can be due before the buffer is empty. Rather
  // than hold the input, we park up to LEFT - 1 such outputs here. Each takes its chroma when it
  // leaves, so the chroma queues keep output order, and a line's last pixel waits until the queue
  // is empty. The later outputs of the line leave them room again.
  if (SPILL > 0) begin : g_spill
    logic [SPILL-1:0][9:0] luma;
    logic [SPILL-1:0]      parity;
    logic [SPILL-1:0]      stream;
    logic [SPILL-1:0]      line_first;
    logic [SPILL-1:0]      line_last;
    logic [SPILL-1:0]      frame_first;
    logic [SPILL-1:0]      frame_last;
    logic [$clog2(SPILL + 1)-1:0] count;
    logic [$clog2(SPILL + 1)-1:0] slot;

    assign spill_busy = count != '0;
    assign d3_spill = d3_run_emit & ~d3.last & d3_out_wait & ((count != SPILL[$clog2(SPILL + 1)-1:0]) | spill_pop);
    assign spill_pop = spill_busy & ~fb_busy & en_out & (chroma_count[parity[0]] != CHROMA_BITS'(0));
    assign slot = count - (spill_pop ? 1'b1 : 1'b0);

    assign spill_luma = luma[0];
    assign spill_parity = parity[0];
    assign spill_stream = stream[0];
    assign spill_line_first = line_first[0];
    assign spill_line_last = line_last[0];
    assign spill_frame_first = frame_first[0];
    assign spill_frame_last = frame_last[0];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        count <= '0;
      end else if (flush) begin
        count <= '0;
      end else begin
        count <= slot + (d3_spill ? 1'b1 : 1'b0);
      end
    end

    always_ff @(posedge clk) begin
      for (int e = 0; e < SPILL; e++) begin
        if (d3_spill & (slot == e)) begin
          luma[e] <= clamp_luma(signed'(bank[H_TAPS-1]));
          parity[e] <= tail_k[0];
          stream[e] <= d3.stream;
          line_first[e] <= tail_k == 0;
          line_last[e] <= 15'(tail_k) + 15'd1 == {1'b0, line_count3};
          frame_first[e] <= d3.frame_first;
          frame_last[e] <= d3.frame_last;
        end else if (spill_pop & (e < SPILL - 1)) begin
          luma[e] <= luma[(e < SPILL - 1) ? e + 1 : e];
          parity[e] <= parity[(e < SPILL - 1) ? e + 1 : e];
          stream[e] <= stream[(e < SPILL - 1) ? e + 1 : e];
          line_first[e] <= line_first[(e < SPILL - 1) ? e + 1 : e];
          line_last[e] <= line_last[(e < SPILL - 1) ? e + 1 : e];
          frame_first[e] <= frame_first[(e < SPILL - 1) ? e + 1 : e];
          frame_last[e] <= frame_last[(e < SPILL - 1) ? e + 1 : e];
        end
      end
    end
  end else begin : g_no_spill
    assign spill_busy = 1'b0;
    assign d3_spill = 1'b0;
    assign spill_pop = 1'b0;
    assign spill_luma = 10'd0;
    assign spill_parity = 1'b0;
    assign spill_stream = 1'b0;
    assign spill_line_first = 1'b0;
    assign spill_line_last = 1'b0;
    assign spill_frame_first = 1'b0;
    assign spill_frame_last = 1'b0;
  end

  // Transposed chroma engine
  //
  // Output line j's vertical chroma blends input lines n and n+1, which stay in the line store while
  // line n+2 is live. The engine takes up a line when line n+2 enters the store, walks its outputs
  // in order, and reads each output's new sample columns through the store's second read port. A
  // column word holds lines n and n+1 in bits [39:0] until line n+2 writes it back, and in bits
  // [59:20] after, and its tag tells which. The banks that the live stream leaves free in a cycle
  // are the two banks of one column parity, which hold both samples of an output of that parity,
  // so each parity has its own request and chroma queues and an output reads both its samples in
  // one cycle. Later lines of the stream wait at the store's input while they would overwrite a
  // column that the engine still has to read.

  logic            lines_push;
  logic [1:0]      lines_valid;
  logic [1:0]      lines_stream;
  logic [1:0][4:0] lines_phase;
  logic [1:0][1:0] lines_tag;

  logic                        engine_active;
  logic                        engine_setup;
  logic                        engine_start;
  logic                        engine_line;
  logic                        engine_stream;
  logic [4:0]                  engine_phase;
  logic [1:0]                  engine_tag;
  logic                        previous_stream;
  logic [4:0]                  previous_phase;
  logic [1:0]                  previous_tag;
  logic [13:0]                 engine_count;
  logic [1:0][13:0]            engine_x;
  logic [1:0][31:0]            engine_position;
  logic [1:0]                  walk_done;
  logic [18:0]                 walk_step;
  logic [1:0][11:0]            engine_last;
  logic [1:0]                  have_valid;
  logic [1:0][11:0]            have_column;
  logic [11:0]                 engine_low;
  logic [11:0]                 previous_low;
  logic [1:0][CHROMA_BITS-1:0] engine_credit;

  logic [1:0][1:0]        request_valid;
  logic [1:0][1:0]        request_left;
  logic [1:0][1:0]        request_right;
  logic [1:0][1:0]        request_line;
  logic [1:0][1:0][4:0]   request_weight;
  logic [1:0][1:0][11:0]  request_column;
  logic [1:0]             request_ready;
  logic [1:0]             request_pair;
  logic [1:0]             request_push;
  logic [1:0]             request_pop;
  logic                   current_pending;
  logic                   previous_pending;
  logic                   issue_go;
  logic                   issue_parity;
  logic                   issue_pair;
  logic                   issue_stream;
  logic [11:0]            issue_first;
  logic [11:0]            issue_second;

  logic        fetch1_valid;
  logic        fetch1_left;
  logic        fetch1_right;
  logic        fetch1_parity;
  logic        fetch1_line;
  logic [4:0]  fetch1_weight;
  logic        fetch1_pair;
  logic        fetch1_next_right;
  logic [4:0]  fetch1_next_weight;
  logic        fetch2_valid;
  logic        fetch2_left;
  logic        fetch2_right;
  logic        fetch2_parity;
  logic        fetch2_line;
  logic [4:0]  fetch2_weight;
  logic        fetch2_pair;
  logic        fetch2_next_right;
  logic [4:0]  fetch2_next_weight;
  logic        blend_valid;
  logic        blend_left;
  logic        blend_right;
  logic        blend_parity;
  logic [4:0]  blend_weight;
  logic        blend_pair;
  logic        blend_next_right;
  logic [4:0]  blend_next_weight;
  logic [9:0]  blend_left_sample;
  logic [9:0]  blend_right_sample;
  logic [1:0][9:0] sample;

  // pending output lines, in the order the luma will leave
  always_comb begin
    current_pending = 1'b0;
    previous_pending = 1'b0;
    for (int q = 0; q < 2; q++) begin
      for (int e = 0; e < 2; e++) begin
        if (request_valid[q][e] & (request_line[q][e] == engine_line)) begin
          current_pending = 1'b1;
        end
        if (request_valid[q][e] & (request_line[q][e] != engine_line)) begin
          previous_pending = 1'b1;
        end
      end
    end
  end

  // The previous line's words must have left the fetch stages, which take their layout from it.
  assign lines_push = line_start & transposed[line_start_stream];
  assign engine_start = ~engine_active & lines_valid[0] & count_valid[lines_stream[0]] & ~previous_pending
                      & ~(fetch1_valid & (fetch1_line != engine_line))
                      & ~(fetch2_valid & (fetch2_line != engine_line));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lines_valid <= 2'b00;
    end else if (flush) begin
      lines_valid <= 2'b00;
    end else begin
      if (engine_start) begin
        lines_valid <= {1'b0, lines_valid[1] | (lines_push & lines_valid[0])};
      end else if (lines_push) begin
        lines_valid <= {lines_valid[0], 1'b1};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (engine_start) begin
      lines_stream[0] <= lines_valid[1] ? lines_stream[1] : line_start_stream;
      lines_phase[0] <= lines_valid[1] ? lines_phase[1] : line_start_phase;
      lines_tag[0] <= lines_valid[1] ? lines_tag[1] : line_start_tag;
    end else if (lines_push & ~lines_valid[0]) begin
      lines_stream[0] <= line_start_stream;
      lines_phase[0] <= line_start_phase;
      lines_tag[0] <= line_start_tag;
    end
    if (lines_push & (engine_start ? lines_valid[1] : lines_valid[0])) begin
      lines_stream[1] <= line_start_stream;
      lines_phase[1] <= line_start_phase;
      lines_tag[1] <= line_start_tag;
    end
  end

  // output walk, one walker per parity
  logic [1:0][15:0] walk_whole;
  logic [1:0][15:0] walk_left;
  logic [1:0]       walk_clamped;
  logic [1:0][11:0] walk_left_column;
  logic [1:0]       walk_need_left;
  logic [1:0]       walk_emit;
  logic [1:0]       walk_last;
  logic [1:0][11:0] walk_low;
  logic [13:0]      count_line;

  always_comb begin
    for (int q = 0; q < 2; q++) begin
      walk_whole[q] = engine_position[q][31:16];
      walk_left[q] = (walk_whole[q][0] == 1'(q)) ? walk_whole[q] : walk_whole[q] - 16'd1;
      walk_clamped[q] = walk_left[q] >= {4'd0, engine_last[q]};
      walk_left_column[q] = walk_clamped[q] ? engine_last[q] : walk_left[q][11:0];
      walk_need_left[q] = ~have_valid[q] | (have_column[q] != walk_left_column[q]);
      walk_emit[q] = engine_active & ~engine_setup & ~walk_done[q] & ~request_valid[q][1]
                   & (engine_credit[q] != CHROMA_BITS'(0));
      walk_last[q] = {1'b0, engine_x[q]} + 15'd2 >= {1'b0, engine_count};
      walk_low[q] = walk_done[q] ? 12'hFFF : (walk_left_column[q] == 12'd0) ? 12'd0 : walk_left_column[q] - 12'd1;
    end
  end

  assign count_line = stream_count[engine_stream];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_active <= 1'b0;
      engine_setup <= 1'b0;
      engine_line <= 1'b0;
      engine_credit <= {2{CHROMA_BITS'(CHROMA_DEPTH)}};
    end else if (flush) begin
      engine_active <= 1'b0;
      engine_setup <= 1'b0;
      engine_credit <= {2{CHROMA_BITS'(CHROMA_DEPTH)}};
    end else begin
      if (engine_start) begin
        engine_active <= 1'b1;
        engine_setup <= 1'b1;
        engine_line <= ~engine_line;
      end else if (engine_setup) begin
        engine_setup <= 1'b0;
        engine_active <= count_line != 14'd0;
      end else if ((walk_done[0] | (walk_emit[0] & walk_last[0])) & (walk_done[1] | (walk_emit[1] & walk_last[1]))) begin
        engine_active <= 1'b0;
      end
      for (int q = 0; q < 2; q++) begin
        engine_credit[q] <= engine_credit[q] - CHROMA_BITS'(walk_emit[q]) + CHROMA_BITS'(chroma_pop[q]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (engine_start) begin
      previous_stream <= engine_stream;
      previous_phase <= engine_phase;
      previous_tag <= engine_tag;
      engine_stream <= lines_stream[0];
      engine_phase <= lines_phase[0];
      engine_tag <= lines_tag[0];
      walk_step <= act_h_step[lines_stream[0]];
    end else if (engine_setup) begin
      logic [11:0] line_last_column;
      line_last_column = last_column(act_in_width[engine_stream]);
      engine_count <= count_line;
      engine_x[0] <= 14'd0;
      engine_x[1] <= 14'd1;
      engine_position[0] <= 32'd0;
      engine_position[1] <= {13'd0, walk_step};
      engine_last[line_last_column[0]] <= line_last_column;
      engine_last[~line_last_column[0]] <= (line_last_column == 12'd0) ? 12'd0 : line_last_column - 12'd1;
      have_valid <= 2'b00;
      walk_done[0] <= count_line == 14'd0;
      walk_done[1] <= count_line <= 14'd1;
    end else begin
      for (int q = 0; q < 2; q++) begin
        if (walk_emit[q]) begin
          have_valid[q] <= 1'b1;
          have_column[q] <= walk_clamped[q] ? walk_left_column[q] : walk_left_column[q] + 12'd2;
          engine_x[q] <= engine_x[q] + 14'd2;
          engine_position[q] <= engine_position[q] + {12'd0, walk_step, 1'b0};
          walk_done[q] <= walk_last[q];
        end
      end
    end
  end

  // lowest column each line still has to read, for the store input guard
  always_ff @(posedge clk) begin
    logic [11:0] current_lowest;
    logic [11:0] previous_lowest;
    current_lowest = ~(engine_active & ~engine_setup) ? 12'hFFF : (walk_low[0] < walk_low[1]) ? walk_low[0] : walk_low[1];
    previous_lowest = 12'hFFF;
    for (int q = 0; q < 2; q++) begin
      for (int e = 1; e >= 0; e--) begin
        if (request_valid[q][e] & (request_line[q][e] == engine_line) & (request_column[q][e] < current_lowest)) begin
          current_lowest = request_column[q][e];
        end
      end
      if (request_valid[q][0] & (request_line[q][0] != engine_line) & (request_column[q][0] < previous_lowest)) begin
        previous_lowest = request_column[q][0];
      end
    end
    engine_low <= (engine_start | engine_setup) ? 12'd0 : current_lowest;
    previous_low <= engine_start ? current_lowest : previous_lowest;
  end

  // request queues, each in its parity's column order
  // Two outputs of a parity that each need only their right column go together, one per port,
  // which lets the engine catch up after the live stream has taken its slots.
  always_comb begin
    for (int q = 0; q < 2; q++) begin
      logic [1:0] left_bank;
      logic [1:0] right_bank;
      logic [1:0] next_bank;
      left_bank = request_column[q][0][1:0];
      right_bank = left_bank ^ 2'b10;
      next_bank = request_column[q][1][1:0] ^ 2'b10;
      request_ready[q] = request_valid[q][0] & (~request_left[q][0] | cread_free[left_bank])
                       & (~request_right[q][0] | cread_free[right_bank]);
      request_pair[q] = request_ready[q] & ~request_left[q][0] & request_valid[q][1] & ~request_left[q][1]
                      & (request_line[q][1] == request_line[q][0])
                      & (~request_right[q][1] | (cread_free[next_bank] & (~request_right[q][0] | (next_bank != right_bank))));
      request_push[q] = walk_emit[q];
    end
    issue_go = request_ready[0] | request_ready[1];
    issue_parity = ~request_ready[0];
    issue_pair = request_pair[issue_parity];
    request_pop[0] = request_ready[0];
    request_pop[1] = request_ready[1] & ~request_ready[0];
    issue_first = issue_pair ? request_column[issue_parity][0] + 12'd2 : request_column[issue_parity][0];
    issue_second = issue_pair ? request_column[issue_parity][1] + 12'd2 : request_column[issue_parity][0] + 12'd2;
  end

  assign cread_valid[0] = issue_go & (issue_pair ? request_right[issue_parity][0] : request_left[issue_parity][0]);
  assign cread_valid[1] = issue_go & (issue_pair ? request_right[issue_parity][1] : request_right[issue_parity][0]);
  assign cread_bank[0] = issue_first[1:0];
  assign cread_bank[1] = issue_second[1:0];
  assign issue_stream = (request_line[issue_parity][0] == engine_line) ? engine_stream : previous_stream;
  assign cread_row[0] = act_two_stream ? {issue_stream, issue_first[9:2]} : issue_first[10:2];
  assign cread_row[1] = act_two_stream ? {issue_stream, issue_second[9:2]} : issue_second[10:2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= '0;
      fetch1_valid <= 1'b0;
      fetch2_valid <= 1'b0;
      blend_valid <= 1'b0;
    end else if (flush) begin
      request_valid <= '0;
      fetch1_valid <= 1'b0;
      fetch2_valid <= 1'b0;
      blend_valid <= 1'b0;
    end else begin
      for (int q = 0; q < 2; q++) begin
        if (request_pop[q] & issue_pair) begin
          request_valid[q] <= {1'b0, request_push[q]};
        end else if (request_pop[q]) begin
          request_valid[q] <= {1'b0, request_valid[q][1] | request_push[q]};
        end else if (request_push[q]) begin
          request_valid[q] <= {request_valid[q][0], 1'b1};
        end
      end
      fetch1_valid <= issue_go;
      fetch2_valid <= fetch1_valid;
      blend_valid <= fetch2_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < 2; q++) begin
      for (int e = 0; e < 2; e++) begin
        logic load_new;
        logic load_next;
        load_new = request_push[q] & ((e == 0) ? (request_pop[q] ? (issue_pair | ~request_valid[q][1]) : ~request_valid[q][0])
                                                : (request_pop[q] ? 1'b0 : request_valid[q][0]));
        load_next = (e == 0) & request_pop[q] & ~issue_pair & request_valid[q][1];
        if (load_next) begin
          request_left[q][e] <= request_left[q][1];
          request_right[q][e] <= request_right[q][1];
          request_line[q][e] <= request_line[q][1];
          request_weight[q][e] <= request_weight[q][1];
          request_column[q][e] <= request_column[q][1];
        end else if (load_new) begin
          request_left[q][e] <= walk_need_left[q];
          request_right[q][e] <= ~walk_clamped[q];
          request_line[q][e] <= engine_line;
          request_weight[q][e] <= {walk_whole[q][0] != 1'(q), engine_position[q][15:12]};
          request_column[q][e] <= walk_left_column[q];
        end
      end
    end
    fetch1_left <= request_left[issue_parity][0];
    fetch1_right <= request_right[issue_parity][0];
    fetch1_parity <= issue_parity;
    fetch1_line <= request_line[issue_parity][0];
    fetch1_weight <= request_weight[issue_parity][0];
    fetch1_pair <= issue_pair;
    fetch1_next_right <= request_right[issue_parity][1];
    fetch1_next_weight <= request_weight[issue_parity][1];
    fetch2_pair <= fetch1_pair;
    fetch2_next_right <= fetch1_next_right;
    fetch2_next_weight <= fetch1_next_weight;
    fetch2_left <= fetch1_left;
    fetch2_right <= fetch1_right;
    fetch2_parity <= fetch1_parity;
    fetch2_line <= fetch1_line;
    fetch2_weight <= fetch1_weight;
  end

  // vertical blend of the two stored lines, as the vertical filter forms it
  logic       word_current;
  logic [1:0] word_tag;
  logic [4:0] word_phase;
  logic [1:0][9:0] word_upper;
  logic [1:0][9:0] word_lower;

  assign word_current = fetch2_line == engine_line;
  assign word_tag = word_current ? engine_tag : previous_tag;
  assign word_phase = word_current ? engine_phase : previous_phase;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      logic after;
      after = cread_word[i][31:30] == word_tag;
      word_upper[i] = after ? cread_word[i][29:20] : cread_word[i][19:10];
      word_lower[i] = after ? cread_word[i][19:10] : cread_word[i][9:0];
    end
  end

  always_ff @(posedge clk) begin
    blend_left <= fetch2_left;
    blend_right <= fetch2_right;
    blend_parity <= fetch2_parity;
    blend_weight <= fetch2_weight;
    blend_pair <= fetch2_pair;
    blend_next_right <= fetch2_next_right;
    blend_next_weight <= fetch2_next_weight;
    blend_left_sample <= blend(word_upper[0], word_lower[0], word_phase);
    blend_right_sample <= blend(word_upper[1], word_lower[1], word_phase);
  end

  // horizontal blend of each output's two samples
  // Port 0 carries the left sample, or a pair's first right sample, port 1 the other right sample.
  logic [9:0] left_sample;
  logic [9:0] right_sample;
  logic [9:0] next_sample;

  assign left_sample = (blend_left & ~blend_pair) ? blend_left_sample : sample[blend_parity];
  assign right_sample = ~blend_right ? left_sample : (blend_pair ? blend_left_sample : blend_right_sample);
  assign next_sample = blend_next_right ? blend_right_sample : right_sample;
  assign chroma_new = blend(left_sample, right_sample, blend_weight);
  assign chroma_next = blend(right_sample, next_sample, blend_next_weight);

  always_ff @(posedge clk) begin
    if (blend_valid) begin
      sample[blend_parity] <= blend_pair ? next_sample : right_sample;
    end
  end

  always_comb begin
    for (int q = 0; q < 2; q++) begin
      chroma_push[q] = blend_valid & (blend_parity == 1'(q));
      chroma_push_next[q] = blend_valid & blend_pair & (blend_parity == 1'(q));
      chroma_pop[q] = ((out_from_fb | pad_shift) & (fb_parity == 1'(q))) | (spill_pop & (spill_parity == 1'(q)))
                    | (out_from_d3 & ~d3.direct & (tail_k[0] == 1'(q)));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chroma_count <= '0;
    end else if (flush) begin
      chroma_count <= '0;
    end else begin
      for (int q = 0; q < 2; q++) begin
        chroma_count[q] <= chroma_count[q] + CHROMA_BITS'(chroma_push[q]) + CHROMA_BITS'(chroma_push_next[q])
                         - CHROMA_BITS'(chroma_pop[q]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < 2; q++) begin
      for (int e = 0; e < CHROMA_DEPTH; e++) begin
        logic [CHROMA_BITS-1:0] slot;
        slot = chroma_count[q] - CHROMA_BITS'(chroma_pop[q]);
        if (chroma_push[q] & (slot == CHROMA_BITS'(e))) begin
          chroma_queue[q][e] <= chroma_new;
        end else if (chroma_push_next[q] & (slot + CHROMA_BITS'(1) == CHROMA_BITS'(e))) begin
          chroma_queue[q][e] <= chroma_next;
        end else if (chroma_pop[q] & (e < CHROMA_DEPTH - 1)) begin
          chroma_queue[q][e] <= chroma_queue[q][(e < CHROMA_DEPTH - 1) ? e + 1 : e];
        end
      end
    end
  end

  // Store input guard: a pixel of a later line of a pending output line's stream waits while its
  // column is one that the engine may still read. A frame's first line always counts as later.
  logic [11:0] guard_column;

  assign guard_column = act_two_stream ? {1'b0, ipix_row[7:0], ipix_bank} : {ipix_row, ipix_bank};

  always_comb begin
    chroma_hold = 1'b0;
    for (int e = 0; e < 2; e++) begin
      if (lines_valid[e] & (lines_stream[e] == ipix_stream)
          & (ipix_first_line | (lines_tag[e] != ipix_line[1:0]))) begin
        chroma_hold = 1'b1;
      end
    end
    if ((engine_active | current_pending) & (engine_stream == ipix_stream)
        & (ipix_first_line | (engine_tag != ipix_line[1:0])) & (guard_column >= engine_low)) begin
      chroma_hold = 1'b1;
    end
    if (previous_pending & (previous_stream == ipix_stream)
        & (ipix_first_line | (previous_tag != ipix_line[1:0])) & (guard_column >= previous_low)) begin
      chroma_hold = 1'b1;
    end
  end

  // Border sums, a pass per frame in free macro slots
  //
  // A walker steps through the border pixels' positions, left from pixel -1 and then right from the
  // last pixel, one pixel a cycle whenever its phase is 0 or the macro grants the read. Each word is
  // captured in the next cycle and added in the one after, so the pass takes about a cycle per
  // border pixel. Pixel 0 sits at phase 0 and seeds the left sums with word 0. Only the last pixel's
  // fraction places the right border, and a radix-4 multiply finds it during the left walk.
  //
  // At 3 taps a pass covers up to 16 positions, and one walker serves the streams in turn. Above 3
  // taps a pass covers up to 20 (4 taps) or 32 (6 taps) positions, and two passes back to back can
  // outlast a stream's first two lines. There each stream has its own walker, started by its frame
  // start. When both want the macro in one cycle, the stream whose line is at the channel input
  // reads first, since its first output line can come soonest.

  localparam int WALKERS = LONG_PASS ? 2 : 1;

  logic [1:0]                              write_first;
  logic [1:0]                              write_last;
  logic [WALKERS-1:0]                      pass_start;
  logic [WALKERS-1:0]                      pass_start_stream;
  logic [WALKERS-1:0]                      pass_idle;
  logic [WALKERS-1:0]                      pass_request;
  logic [WALKERS-1:0][4:0]                 pass_phase;
  logic [WALKERS-1:0]                      pass_grant;
  logic [WALKERS-1:0]                      pass_ready;
  logic [WALKERS-1:0]                      pass_stream;
  logic [WALKERS-1:0]                      pass_first;
  logic [WALKERS-1:0]                      pass_last;
  logic [WALKERS-1:0][H_TAPS-1:0][CW-1:0]  pass_sum;
  logic [WALKERS-1:0][H_TAPS-1:0][CW-1:0]  pass_sum_next;

  for (genvar w = 0; w < WALKERS; w++) begin : g_walker
    border_state_t             state;
    logic                      stream;
    logic [16:0]               step;
    logic signed [20:0]        position;
    logic [5:0]                count;
    logic                      restart;
    logic [11:0]               multiplier;
    logic [15:0]               product;
    logic [2:0]                bits;
    logic [H_TAPS-1:0][CW-1:0] sum;

    logic                      fetch_valid;
    logic                      fetch_zero;
    logic signed [4:0]         fetch_offset;
    logic                      fetch_first;
    logic                      add_valid;
    logic [63:0]               add_word;
    logic signed [4:0]         add_offset;
    logic                      add_first;

    logic                      left;
    logic                      walking;
    logic signed [4:0]         whole;
    logic [4:0]                phase;
    logic signed [20:0]        position_next;
    logic signed [4:0]         whole_next;
    logic                      in_range;
    logic                      next_out;
    logic                      issue;
    logic                      walk_end;
    logic                      product_done;
    logic                      finish;
    logic                      turn;
    logic                      start;
    logic [H_TAPS-1:0][CW-1:0] sum_next;

    assign start = pass_start[w];
    assign left = state == BS_LEFT;
    assign walking = left | (state == BS_RIGHT);
    assign whole = position[20:16];
    assign phase = position[15:11];
    assign position_next = left ? position - 21'(step) : position + 21'(step);
    assign whole_next = position_next[20:16];
    assign in_range = (left ? (whole >= BORDER_LEFT) : (whole <= BORDER_RIGHT))
                    & (count != 6'(BORDER_LIMIT));
    assign next_out = (left ? (whole_next < BORDER_LEFT) : (whole_next > BORDER_RIGHT))
                    | (count == 6'(BORDER_LIMIT - 1));
    assign pass_request[w] = walking & in_range & (phase != 5'd0);
    assign pass_phase[w] = phase;
    assign issue = walking & in_range & ((phase == 5'd0) | pass_grant[w]);
    assign walk_end = walking & (~in_range | (issue & next_out));
    assign product_done = bits == 3'd0;
    assign finish = (state == BS_FINISH) & ~fetch_valid;
    assign turn = ((left & walk_end) | (state == BS_TURN)) & product_done;
    assign pass_idle[w] = state == BS_IDLE;
    assign pass_stream[w] = stream;
    assign pass_first[w] = add_valid & add_first;
    assign pass_last[w] = finish;
    assign pass_sum[w] = sum;
    assign pass_sum_next[w] = sum_next;

    // A line's first pixel needs only the left sums, which load at the turn, and its last pixel
    // comes at least a line's width later. So above 3 taps the sums count as valid once the walk
    // has ended, up to two cycles before the right sums load.
    assign pass_ready[w] = LONG_PASS ? (state == BS_RIGHT) & walk_end : finish;

    always_comb begin
      for (int t = 0; t < H_TAPS; t++) begin
        logic signed [5:0] index;
        logic signed [CW-1:0] addend;
        index = 6'(t) + 6'(add_offset);
        addend = '0;
        for (int u = 0; u < H_TAPS; u++) begin
          if (index == 6'(u)) begin
            addend = tap_of(add_word, u);
          end
        end
        if (~add_valid) begin
          sum_next[t] = sum[t];
        end else if (add_first) begin
          sum_next[t] = addend;
        end else begin
          sum_next[t] = sum[t] + addend;
        end
      end
    end

    // A restart drops the words still in flight from the pass it ends
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        state <= BS_IDLE;
        fetch_valid <= 1'b0;
        add_valid <= 1'b0;
      end else if (flush) begin
        state <= BS_IDLE;
        fetch_valid <= 1'b0;
        add_valid <= 1'b0;
      end else begin
        fetch_valid <= issue & ~start;
        add_valid <= fetch_valid & ~start;
        if (start) begin
          state <= BS_LEFT;
        end else begin
          case (state)
            BS_LEFT: begin
              if (walk_end) begin
                state <= product_done ? BS_RIGHT : BS_TURN;
              end
            end
            BS_TURN: begin
              if (product_done) begin
                state <= BS_RIGHT;
              end
            end
            BS_RIGHT: begin
              if (walk_end) begin
                state <= BS_FINISH;
              end
            end
            BS_FINISH: begin
              if (finish) begin
                state <= BS_IDLE;
              end
            end
            default: begin
            end
          endcase
        end
      end
    end

    // Walker and multiply
    always_ff @(posedge clk) begin
      if (start) begin
        stream <= pass_start_stream[w];
        step <= act_h_step_inv[pass_start_stream[w]];
        position <= -21'(act_h_step_inv[pass_start_stream[w]]);
        count <= 6'd1;
        multiplier <= act_in_width[pass_start_stream[w]] - 12'd1;
        product <= 16'd0;
        bits <= 3'd6;
      end else begin
        if (turn) begin
          position <= {5'd0, product};
          count <= 6'd0;
        end else if (issue) begin
          position <= position_next;
          count <= count + 6'd1;
        end
        if (~product_done) begin
          product <= (product << 2) + (multiplier[11] ? {step[14:0], 1'b0} : 16'd0)
                   + (multiplier[10] ? step[15:0] : 16'd0);
          multiplier <= multiplier << 2;
          bits <= bits - 3'd1;
        end
      end
      if (turn) begin
        restart <= 1'b1;
      end else if (issue) begin
        restart <= 1'b0;
      end
    end

    // Read, capture and add
    always_ff @(posedge clk) begin
      if (issue) begin
        fetch_zero <= phase == 5'd0;
        fetch_offset <= whole;
        fetch_first <= restart & ~left;
      end
      if (fetch_valid) begin
        add_word <= fetch_zero ? coef_word0 : coef_data;
        add_offset <= fetch_offset;
        add_first <= fetch_first;
      end
      if (start) begin
        for (int t = 0; t < H_TAPS; t++) begin
          sum[t] <= tap_of(coef_word0, t);
        end
      end else begin
        sum <= sum_next;
      end
    end
  end

  if (WALKERS == 1) begin : g_one_walker
    // One walker, a pass per frame start, the streams in turn
    logic [1:0] pending;

    assign pass_start[0] = pass_idle[0] & (pending != 2'b00);
    assign pass_start_stream[0] = ~pending[0];
    assign bcoef_req = pass_request[0];
    assign bcoef_phase = pass_phase[0];
    assign pass_grant[0] = bcoef_grant;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pending <= 2'b00;
        border_valid <= 2'b00;
      end else if (flush) begin
        pending <= 2'b00;
        border_valid <= 2'b00;
      end else begin
        for (int s = 0; s < 2; s++) begin
          if (frame_start[s]) begin
            pending[s] <= 1'b1;
            border_valid[s] <= 1'b0;
          end
        end
        if (pass_start[0]) begin
          pending[pass_start_stream[0]] <= frame_start[pass_start_stream[0]];
        end
        if (pass_ready[0]) begin
          border_valid[pass_stream[0]] <= ~(pending[pass_stream[0]] | frame_start[pass_stream[0]]);
        end
      end
    end

    for (genvar s = 0; s < 2; s++) begin : g_write
      assign write_first[s] = pass_first[0] & (pass_stream[0] == 1'(s));
      assign write_last[s] = pass_last[0] & (pass_stream[0] == 1'(s));
    end
  end else begin : g_two_walkers
    // A walker per stream; the stream whose line is at the input reads first
    logic lead;
    logic chosen;

    assign lead = act_two_stream & ipix_stream;
    assign chosen = pass_request[lead] ? lead : ~lead;
    assign bcoef_req = |pass_request;
    assign bcoef_phase = pass_phase[chosen];

    for (genvar s = 0; s < 2; s++) begin : g_stream
      assign pass_start[s] = frame_start[s];
      assign pass_start_stream[s] = 1'(s);
      assign pass_grant[s] = bcoef_grant & (chosen == 1'(s));
      assign write_first[s] = pass_first[s];
      assign write_last[s] = pass_last[s];
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        border_valid <= 2'b00;
      end else if (flush) begin
        border_valid <= 2'b00;
      end else begin
        for (int s = 0; s < 2; s++) begin
          if (frame_start[s]) begin
            border_valid[s] <= 1'b0;
          end else if (pass_ready[s]) begin
            border_valid[s] <= 1'b1;
          end
        end
      end
    end
  end

  // Per-stream sums load once per frame, so their banks are clock gated

  for (genvar s = 0; s < 2; s++) begin : g_border_bank
    localparam int SOURCE = (WALKERS == 1) ? 0 : s;

    logic first_clk;
    logic last_clk;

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
      first_bank <= pass_sum[SOURCE];
    end

    always_ff @(posedge last_clk) begin
      last_bank <= pass_sum_next[SOURCE];
    end

    assign first_sum[s] = first_bank;
    assign last_sum[s] = last_bank;
  end

  // Checks

  assert property (@(posedge clk) disable iff (!rst_n) !(hcoef_read && hcoef_hold));
  assert property (@(posedge clk) disable iff (!rst_n) !(move12 && d1.direct && d1.first && in_mode == IN_WINDOW));
  assert property (@(posedge clk) disable iff (!rst_n) !(queue_push && !queue_pop && queue_count == 2'(QUEUE)));
  assert property (@(posedge clk) disable iff (!rst_n) !(window_load && queue_count != 2'd0));
  // With a width outside the limits the engine can read columns that the line never wrote, so the
  // tag checks apply only within them.
  logic word_width_legal;

  assign word_width_legal = (act_in_width[word_current ? engine_stream : previous_stream] >= 12'd16)
                          & (act_in_width[word_current ? engine_stream : previous_stream]
                             <= (act_two_stream ? 12'd1024 : 12'd2048));

  assert property (@(posedge clk) disable iff (!rst_n)
                   !(fetch2_valid && word_width_legal && (fetch2_pair ? fetch2_right : fetch2_left)
                     && cread_word[0][31:30] != word_tag && cread_word[0][31:30] != word_tag - 2'd1));
  assert property (@(posedge clk) disable iff (!rst_n)
                   !(fetch2_valid && word_width_legal && (fetch2_pair ? fetch2_next_right : fetch2_right)
                     && cread_word[1][31:30] != word_tag && cread_word[1][31:30] != word_tag - 2'd1));
  for (genvar q = 0; q < 2; q++) begin : g_chroma_check
    assert property (@(posedge clk) disable iff (!rst_n) !(chroma_pop[q] && chroma_count[q] == '0));
    assert property (@(posedge clk) disable iff (!rst_n) !(chroma_count[q] > CHROMA_BITS'(CHROMA_DEPTH)));
  end
  assert property (@(posedge clk) disable iff (!rst_n) !(lines_push && lines_valid == 2'b11 && !engine_start));


endmodule
