// Stimulus, configuration and scoreboard types of the engine testbench
package scaler_tb_pkg;

  import scaler_model::*;

  // Register map
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_STATUS = 16'h0004;
  localparam logic [15:0] REG_ERROR = 16'h0008;
  localparam logic [15:0] REG_OUT_SEL = 16'h0010;
  localparam logic [15:0] CH_CTRL = 16'h000;
  localparam logic [15:0] CH_IN_SIZE = 16'h004;
  localparam logic [15:0] CH_OUT_SIZE = 16'h008;
  localparam logic [15:0] CH_H_STEP = 16'h00C;
  localparam logic [15:0] CH_H_STEP_INV = 16'h010;
  localparam logic [15:0] CH_V_STEP = 16'h014;
  localparam logic [15:0] CH_PEAK = 16'h018;
  localparam logic [15:0] CH_PEAK_WEIGHT = 16'h01C;
  localparam logic [15:0] CH_COMMIT = 16'h020;
  localparam logic [15:0] CH_COEF = 16'h800;
  localparam logic [31:0] ID_VALUE = 32'h5CA1_0001;

  function automatic logic [15:0] channel_base(int channel);
    return 16'(16'h1000 * (channel + 1));
  endfunction

  // One beat of a source, or one idle cycle when gap is set
  typedef struct packed {
    logic gap;
    logic sof;
    logic eol;
    logic stream;
    logic owner;
    logic [19:0] data;
    logic [15:0] tag;
    logic [11:0] line;
    logic [11:0] column;
  } beat_t;

  // Random numbers of our own, so a seed means the same stimulus in every simulator
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic void seed_random(longint unsigned seed);
    random_state = (seed + 1) * 64'h9E37_79B9_7F4A_7C15;
    if (random_state == 0)
      random_state = 64'h2545_F491_4F6C_DD1D;
  endfunction

  function automatic longint unsigned next_random();
    random_state ^= random_state >> 12;
    random_state ^= random_state << 25;
    random_state ^= random_state >> 27;
    return random_state * 64'h2545_F491_4F6C_DD1D;
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 1)
      return 0;
    return int'((next_random() >> 20) % longint'(limit));
  endfunction

  function automatic int random_range(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic bit random_percent(int percent);
    return random_below(100) < percent;
  endfunction

  // Expected output frame of one channel and stream
  class expected_frame;
    int channel;
    int stream;
    int port;
    int tag;
    int width;
    int height;
    int input_height;
    pixel_t pixels [];
    bit may_cut;
    bit chroma_zero_tail;
    expected_frame alternative;
    string label;
  endclass

  // A frame as sent on an input
  class input_frame;
    int port;
    int stream;
    int tag;
    int width;
    int height;
    pixel_t pixels [];
  endclass

  // Configuration builders
  function automatic config_t channel_config(int input_width, int input_height, int output_width,
                                             int output_height, int step, int step_inverse,
                                             int vertical_step, int input_select, bit two_streams);
    config_t c;
    c = '0;
    c.ctrl = {26'd0, 2'(input_select), 2'd0, two_streams, 1'b1};
    c.in_size = {4'd0, 12'(input_height), 4'd0, 12'(input_width)};
    c.out_size = {4'd0, 12'(output_height), 2'd0, 14'(output_width)};
    c.h_step = 32'(step);
    c.h_step_inv = 32'(step_inverse);
    c.v_step = 32'(vertical_step);
    return c;
  endfunction

  function automatic config_t with_peaking(config_t c, int gain, int coring, int steep,
                                           int weight0, int weight1, int weight2, int weight3);
    config_t result;
    result = c;
    result.peak = {6'd0, 10'(steep), 8'(coring), 4'd0, 4'(gain)};
    result.peak_weight = {17'd0, 3'(weight3), 1'b0, 3'(weight2), 1'b0, 3'(weight1), 1'b0,
                          3'(weight0)};
    return result;
  endfunction

  // Factors are output over input, as numerator and denominator
  function automatic config_t scaled_config(int input_width, int input_height, int h_num, int h_den,
                                            int v_num, int v_den, int input_select,
                                            bit two_streams);
    int output_width;
    int output_height;
    int step;
    int step_inverse;
    int vertical_step;
    output_width = (input_width * h_num) / h_den;
    if (output_width < 1)
      output_width = 1;
    output_height = (input_height * v_num + v_den - 1) / v_den;
    step = (h_den << 16) / h_num;
    step_inverse = (h_num << 16) / h_den;
    if (step_inverse > 32'h10000)
      step_inverse = 32'h10000;
    vertical_step = (v_den << 16) / v_num;
    return channel_config(input_width, input_height, output_width, output_height, step,
                          step_inverse, vertical_step, input_select, two_streams);
  endfunction

  function automatic config_t random_peaking(config_t c);
    if (random_percent(25))
      return with_peaking(c, 0, random_below(256), random_below(1024), random_below(8),
                          random_below(8), random_below(8), random_below(8));
    return with_peaking(c, random_range(1, 15), random_below(64), random_range(64, 1023),
                        random_below(8), random_below(8), random_below(8), random_below(8));
  endfunction

  // Random geometry inside the specification's limits
  function automatic config_t random_config(int input_select, bit two_streams, int min_width,
                                            int max_width, int min_height, int max_height);
    int input_width;
    int input_height;
    int step;
    int step_inverse;
    int vertical_step;
    int output_width;
    int output_height;
    config_t c;

    input_width = random_range(min_width, max_width);
    input_height = random_range(min_height, max_height);
    case (random_below(6))
      0: step = 32'h10000;
      1: step = random_range(32'h4000, 32'hFFFF);
      2: step = random_range(32'h10001, 32'h40000);
      3: step = 32'h8000;
      4: step = 32'h20000;
      default: step = random_range(32'h4000, 32'h40000);
    endcase
    step_inverse = int'((64'h1_0000_0000 + longint'(step) - 1) / longint'(step));
    if (step_inverse > 32'h10000)
      step_inverse = 32'h10000;
    output_width = int'((longint'(input_width) << 16) / longint'(step)) + random_range(-1, 1);
    if (output_width < 1)
      output_width = 1;
    case (random_below(4))
      0: vertical_step = 32'h10000;
      1: vertical_step = 32'h20000;
      default: vertical_step = random_range(32'h10000, 32'h40000);
    endcase
    output_height = int'((longint'(input_height) << 16) / longint'(vertical_step)) + random_range(0, 2);
    if (output_height < 1)
      output_height = 1;
    c = channel_config(input_width, input_height, output_width, output_height, step, step_inverse,
                       vertical_step, input_select, two_streams);
    return random_peaking(c);
  endfunction

  // Frame content: 0 random, 1 smooth with edges, 2 extremes, 3 random with chroma never 0
  function automatic void make_frame(int width, int height, int kind, output pixel_t pixels []);
    int luma;
    int chroma;
    int base;
    int slope;
    pixels = new[width * height];
    base = random_below(1024);
    slope = random_range(-24, 24);
    for (int line = 0; line < height; line++) begin
      for (int column = 0; column < width; column++) begin
        case (kind)
          0: begin
            luma = random_below(1024);
            chroma = random_below(1024);
          end
          3: begin
            luma = random_below(1024);
            chroma = random_range(1, 1023);
          end
          1: begin
            luma = base + slope * column + 7 * line + random_range(-6, 6);
            if (((column / 9) + (line / 3)) % 5 == 0)
              luma = luma + 180;
            luma = ((luma % 1024) + 1024) % 1024;
            chroma = 512 + ((column & 1) ? 90 : -90) + 3 * line + random_range(-4, 4);
          end
          default: begin
            luma = random_percent(50) ? 1023 : 0;
            chroma = random_percent(50) ? 1023 : 0;
          end
        endcase
        pixels[line * width + column] = {chroma[9:0], luma[9:0]};
      end
    end
  endfunction

  // Coefficient tables of 64 words: horizontal phases 0 to 31, vertical 32 to 63
  function automatic logic [63:0] pack_taps(int tap0, int tap1, int tap2, int tap3, int tap4,
                                            int tap5);
    return {4'd0, 10'(tap5), 10'(tap4), 10'(tap3), 10'(tap2), 10'(tap1), 10'(tap0)};
  endfunction

  function automatic logic [63:0] random_word(int taps, bit extreme);
    int values [6];
    int sum;
    int main_tap;
    sum = 0;
    main_tap = random_below(taps);
    for (int t = 0; t < 6; t++) begin
      values[t] = 0;
      if (t < taps) begin
        if (extreme)
          values[t] = random_percent(50) ? random_range(-512, -400) : random_range(400, 511);
        else
          values[t] = random_range(-60, 60);
      end
      sum += values[t];
    end
    if (!extreme)
      values[main_tap] = values[main_tap] + 256 - sum;
    return pack_taps(values[0], values[1], values[2], values[3], values[4], values[5]);
  endfunction

  // Word of unit gain whose side taps are small, so that luma seldom clamps
  function automatic logic [63:0] near_unit_word(int taps, int centre);
    int values [6];
    int sum;
    sum = 0;
    for (int t = 0; t < 6; t++) begin
      values[t] = (t < taps && t != centre) ? random_range(-12, 12) : 0;
      sum += values[t];
    end
    values[centre] = 256 - sum;
    return pack_taps(values[0], values[1], values[2], values[3], values[4], values[5]);
  endfunction

  // Unused taps and bits carry noise, which the engine must ignore
  function automatic logic [63:0] add_noise(logic [63:0] word, int taps);
    logic [63:0] noise;
    noise = next_random();
    for (int bit_index = 0; bit_index < 10 * taps; bit_index++)
      noise[bit_index] = 1'b0;
    return word | noise;
  endfunction

endpackage
