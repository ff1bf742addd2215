// Adaptive luma peaking with coring, steepness suppression and brightness weighting
//
// A pixel waits in the first register until its right neighbour arrives, or fires at once when it ends
// its line. The detail stage forms the second difference and its cored, suppressed magnitude with the
// brightness-weighted gain, and the output stage scales, rounds and adds it. Chroma passes unchanged.
module peaking (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             flush,

  input  logic [1:0][3:0]  act_peak_gain,
  input  logic [1:0][7:0]  act_peak_core,
  input  logic [1:0][9:0]  act_peak_steep,
  input  logic [1:0][11:0] act_peak_weight,

  input  logic             hpix_valid,
  output logic             hpix_ready,
  input  logic [9:0]       hpix_luma,
  input  logic [9:0]       hpix_chroma,
  input  logic             hpix_stream,
  input  logic             hpix_line_first,
  input  logic             hpix_line_last,
  input  logic             hpix_frame_first,
  input  logic             hpix_frame_last,

  output logic             ppix_valid,
  input  logic             ppix_ready,
  output logic [9:0]       ppix_luma,
  output logic [9:0]       ppix_chroma,
  output logic             ppix_stream,
  output logic             ppix_line_first,
  output logic             ppix_line_last,
  output logic             ppix_frame_first,
  output logic             ppix_frame_last
);

  typedef struct packed {
    logic [9:0] luma;
    logic [9:0] chroma;
    logic       stream;
    logic       line_first;
    logic       line_last;
    logic       frame_first;
    logic       frame_last;
  } pixel_t;

  logic   enable;
  logic   wait_valid;
  pixel_t waiting;
  logic   fire;
  logic   detail_valid;
  pixel_t detail_pixel;
  logic [9:0] previous_luma;

  assign enable = ~ppix_valid | ppix_ready;
  assign fire = wait_valid & enable & (waiting.line_last | hpix_valid);
  assign hpix_ready = ~wait_valid | enable;

  // Look-ahead register

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_valid <= 1'b0;
    end else if (flush) begin
      wait_valid <= 1'b0;
    end else if (hpix_valid & hpix_ready) begin
      wait_valid <= 1'b1;
    end else if (fire) begin
      wait_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (hpix_valid & hpix_ready) begin
      waiting.luma <= hpix_luma;
      waiting.chroma <= hpix_chroma;
      waiting.stream <= hpix_stream;
      waiting.line_first <= hpix_line_first;
      waiting.line_last <= hpix_line_last;
      waiting.frame_first <= hpix_frame_first;
      waiting.frame_last <= hpix_frame_last;
    end
    if (fire) begin
      previous_luma <= waiting.luma;
    end
  end

  // Detail

  logic [9:0]         left;
  logic [9:0]         right;
  logic signed [11:0] second;
  logic [10:0]        magnitude;
  logic [9:0]         steepness;
  logic [10:0]        cored;
  logic [2:0]         weight;
  logic [6:0]         gain_next;

  logic [10:0] detail_amount;
  logic        detail_negative;
  logic [6:0]  detail_gain;

  assign left = waiting.line_first ? waiting.luma : previous_luma;
  assign right = waiting.line_last ? waiting.luma : hpix_luma;
  assign second = 12'({waiting.luma, 1'b0}) - 12'(left) - 12'(right);
  assign magnitude = second[11] ? 11'(-second) : 11'(second);
  assign steepness = (right > left) ? right - left : left - right;
  assign cored = (magnitude > 11'(act_peak_core[waiting.stream])) ? magnitude - 11'(act_peak_core[waiting.stream]) : 11'd0;
  assign weight = act_peak_weight[waiting.stream][3 * waiting.luma[9:8] +: 3];
  assign gain_next = 7'(act_peak_gain[waiting.stream]) * 7'(weight);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      detail_valid <= 1'b0;
    end else if (flush) begin
      detail_valid <= 1'b0;
    end else if (enable) begin
      detail_valid <= fire;
    end
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      detail_pixel <= waiting;
      detail_amount <= (steepness > act_peak_steep[waiting.stream]) ? 11'd0 : cored;
      detail_negative <= second[11];
      detail_gain <= gain_next;
    end
  end

  // Output sum

  logic [17:0]        boost;
  logic signed [18:0] signed_boost;
  logic signed [11:0] correction;
  logic signed [12:0] result;

  assign boost = 18'(detail_amount) * 18'(detail_gain);
  assign signed_boost = detail_negative ? -19'(boost) : 19'(boost);
  assign correction = 12'((signed_boost + 19'sd64) >>> 7);
  assign result = 13'(detail_pixel.luma) + 13'(correction);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ppix_valid <= 1'b0;
    end else if (flush) begin
      ppix_valid <= 1'b0;
    end else if (enable) begin
      ppix_valid <= detail_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      if (result < 0) begin
        ppix_luma <= 10'd0;
      end else if (result > 13'sd1023) begin
        ppix_luma <= 10'd1023;
      end else begin
        ppix_luma <= result[9:0];
      end
      ppix_chroma <= detail_pixel.chroma;
      ppix_stream <= detail_pixel.stream;
      ppix_line_first <= detail_pixel.line_first;
      ppix_line_last <= detail_pixel.line_last;
      ppix_frame_first <= detail_pixel.frame_first;
      ppix_frame_last <= detail_pixel.frame_last;
    end
  end

endmodule
