// Reference model of one scaling channel, in exact integer arithmetic
//
// Every filter sum is formed exactly and rounded once, the way "The VHDL
// standard's float package gets sqrt(2) wrong" (section "Root iterations and
// missing sticky bits") checks arithmetic against exact references.
package scaler_model;

  typedef logic [19:0] pixel_t;
  typedef logic [63:0] coef_word_t;

  // Register images of a channel's programmed set
  typedef struct packed {
    logic [31:0] ctrl;
    logic [31:0] in_size;
    logic [31:0] out_size;
    logic [31:0] h_step;
    logic [31:0] h_step_inv;
    logic [31:0] v_step;
    logic [31:0] peak;
    logic [31:0] peak_weight;
  } config_t;

  // Register fields
  function automatic longint in_width(config_t c);
    return longint'(c.in_size[11:0]);
  endfunction

  function automatic longint in_height(config_t c);
    return longint'(c.in_size[27:16]);
  endfunction

  function automatic longint out_width(config_t c);
    return longint'(c.out_size[13:0]);
  endfunction

  function automatic longint out_height(config_t c);
    return longint'(c.out_size[27:16]);
  endfunction

  function automatic longint h_step(config_t c);
    return longint'(c.h_step[18:0]);
  endfunction

  function automatic longint h_step_inv(config_t c);
    return longint'(c.h_step_inv[16:0]);
  endfunction

  function automatic longint v_step(config_t c);
    return longint'(c.v_step[18:0]);
  endfunction

  function automatic longint peak_gain(config_t c);
    return longint'(c.peak[3:0]);
  endfunction

  function automatic longint peak_core(config_t c);
    return longint'(c.peak[15:8]);
  endfunction

  function automatic longint peak_steep(config_t c);
    return longint'(c.peak[25:16]);
  endfunction

  function automatic longint peak_weight(config_t c, longint level);
    return longint'(c.peak_weight[4*level +: 3]);
  endfunction

  function automatic bit two_stream(config_t c);
    return c.ctrl[1];
  endfunction

  // Arithmetic helpers
  function automatic longint tap(coef_word_t word, longint t);
    logic signed [9:0] bits;
    bits = word[10*t +: 10];
    return longint'(bits);
  endfunction

  function automatic longint clamp_int(longint value, longint low, longint high);
    if (value < low)
      return longint'(low);
    if (value > high)
      return longint'(high);
    return longint'(value);
  endfunction

  function automatic longint round_luma(longint sum);
    return clamp_int((sum + 128) >>> 8, 0, 1023);
  endfunction

  function automatic longint blend(longint a, longint b, longint w);
    return ((32 - w) * a + w * b + 16) >>> 5;
  endfunction

  function automatic longint luma_of(pixel_t p);
    return longint'(p[9:0]);
  endfunction

  function automatic longint chroma_of(pixel_t p);
    return longint'(p[19:10]);
  endfunction

  function automatic longint first_tap_offset(longint h_taps);
    return -((h_taps - 1) / 2);
  endfunction

  // Output geometry
  function automatic longint output_lines(config_t c);
    longint lines;
    lines = 0;
    while (lines < out_height(c) && ((longint'(lines) * v_step(c)) >>> 16) <= in_height(c) - 1)
      lines++;
    return lines;
  endfunction

  function automatic bit transposed(config_t c);
    return h_step(c) > 64'h10000;
  endfunction

  function automatic longint output_pixels(config_t c, longint h_taps);
    longint m_last;
    longint count;
    if (!transposed(c))
      return out_width(c);
    m_last = (longint'(in_width(c) - 1) * h_step_inv(c)) >>> 16;
    count = m_last - first_tap_offset(h_taps) + 1;
    if (count < 0)
      count = 0;
    if (count < out_width(c))
      return longint'(count);
    return out_width(c);
  endfunction

  // Vertical filter: output line j, one pixel per input column
  function automatic void vertical_line(config_t c, const ref coef_word_t coef [64],
                                        const ref pixel_t frame [], input longint j,
                                        ref pixel_t line []);
    longint width;
    longint height;
    longint position;
    longint n;
    longint phase;
    coef_word_t word;
    longint rows [4];
    longint sum;
    longint luma;
    longint chroma;

    width = in_width(c);
    height = in_height(c);
    position = longint'(j) * v_step(c);
    n = position >>> 16;
    phase = longint'((position >>> 11) & 31);
    word = coef[32 + phase];
    for (longint t = 0; t < 4; t++)
      rows[t] = longint'(clamp_int(n - 1 + t, 0, height - 1));
    line = new[width];
    for (longint col = 0; col < width; col++) begin
      sum = 0;
      for (longint t = 0; t < 4; t++)
        sum += tap(word, t) * luma_of(frame[rows[t] * width + col]);
      luma = round_luma(sum);
      chroma = blend(chroma_of(frame[rows[1] * width + col]),
                     chroma_of(frame[rows[2] * width + col]), phase);
      line[col] = {chroma[9:0], luma[9:0]};
    end
  endfunction

  // Chroma sample column, clamped to the first or last column of its parity
  function automatic longint chroma_column(longint column, longint parity, longint width);
    longint last;
    if (column < 0)
      return parity;
    if (column > width - 1) begin
      last = width - 1;
      if ((last & 1) != parity)
        last = last - 1;
      return last;
    end
    return column;
  endfunction

  function automatic longint luma_column(longint column, longint width);
    return clamp_int(column, 0, width - 1);
  endfunction

  // Horizontal filter: luma and chroma before peaking
  function automatic void horizontal_line(config_t c, const ref coef_word_t coef [64],
                                          input longint h_taps, const ref pixel_t line [],
                                          ref pixel_t result []);
    longint width;
    longint count;
    longint offset;
    longint position;
    longint n;
    longint phase;
    longint parity;
    longint k0;
    longint weight;
    longint chroma;
    longint luma;
    longint sum;
    longint sums [];
    longint q;
    longint m;
    longint k;
    longint inverse;
    longint first_input;
    longint last_input;
    longint top_position;

    width = in_width(c);
    count = output_pixels(c, h_taps);
    offset = first_tap_offset(h_taps);
    result = new[count];
    sums = new[count];

    // luma, direct form
    if (!transposed(c)) begin
      for (longint x = 0; x < count; x++) begin
        position = longint'(x) * h_step(c);
        n = position >>> 16;
        phase = longint'((position >>> 11) & 31);
        sum = 0;
        for (longint t = 0; t < h_taps; t++)
          sum += tap(coef[phase], t) * luma_of(line[luma_column(n + offset + t, width)]);
        sums[x] = sum;
      end
    end

    // luma, transposed form: every input that can reach an output scatters into it
    else begin
      inverse = h_step_inv(c);
      for (longint x = 0; x < count; x++)
        sums[x] = 0;
      if (inverse == 0) begin
        first_input = -64;
        last_input = width + 64;
      end else begin
        first_input = -((longint'(-offset) << 16) / inverse) - 1;
        top_position = longint'(count - 1 + offset + h_taps - 1) + 1;
        last_input = ((top_position << 16) - 1) / inverse + 1;
      end
      for (longint i = first_input; i <= last_input; i++) begin
        q = i * inverse;
        m = q >>> 16;
        phase = longint'((q >>> 11) & 31);
        for (longint t = 0; t < h_taps; t++) begin
          k = m - offset - t;
          if (k >= 0 && k < count)
            sums[k] += tap(coef[phase], t) * luma_of(line[luma_column(i, width)]);
        end
      end
    end

    // chroma, both forms
    for (longint x = 0; x < count; x++) begin
      parity = x & 1;
      position = longint'(x) * h_step(c);
      n = position >>> 16;
      phase = longint'((position >>> 11) & 31);
      k0 = ((n & 1) == parity) ? n : n - 1;
      weight = longint'((((n - k0) << 5) + phase) >>> 1);
      chroma = blend(chroma_of(line[chroma_column(longint'(k0), parity, width)]),
                     chroma_of(line[chroma_column(longint'(k0 + 2), parity, width)]), weight);
      luma = round_luma(sums[x]);
      result[x] = {chroma[9:0], luma[9:0]};
    end
  endfunction

  // Peaking on one output line
  function automatic void peaking_line(config_t c, ref pixel_t line []);
    longint width;
    longint luma [];
    longint left;
    longint right;
    longint centre;
    longint detail;
    longint slope;
    longint magnitude;
    longint gain;
    longint change;
    longint sign;
    longint result;

    width = line.size();
    luma = new[width];
    for (longint x = 0; x < width; x++)
      luma[x] = luma_of(line[x]);
    for (longint x = 0; x < width; x++) begin
      centre = luma[x];
      left = luma[(x == 0) ? 0 : x - 1];
      right = luma[(x == width - 1) ? width - 1 : x + 1];
      detail = 2 * centre - left - right;
      slope = (right > left) ? right - left : left - right;
      magnitude = ((detail < 0) ? -detail : detail) - peak_core(c);
      if (magnitude < 0)
        magnitude = 0;
      if (slope > peak_steep(c))
        magnitude = 0;
      gain = peak_gain(c) * peak_weight(c, centre >> 8);
      sign = (detail > 0) ? 1 : ((detail < 0) ? -1 : 0);
      change = longint'(sign) * magnitude * gain;
      result = clamp_int(centre + ((change + 64) >>> 7), 0, 1023);
      line[x][9:0] = result[9:0];
    end
  endfunction

  // Whole frame: input is in_height lines of in_width pixels, row by row
  function automatic void scale_frame(config_t c, const ref coef_word_t coef [64],
                                      input longint h_taps, const ref pixel_t frame [],
                                      ref pixel_t result [], output longint width,
                                      output longint height);
    pixel_t vertical [];
    pixel_t horizontal [];

    width = output_pixels(c, h_taps);
    height = output_lines(c);
    result = new[width * height];
    for (longint j = 0; j < height; j++) begin
      vertical_line(c, coef, frame, j, vertical);
      horizontal_line(c, coef, h_taps, vertical, horizontal);
      peaking_line(c, horizontal);
      for (longint x = 0; x < width; x++)
        result[j * width + x] = horizontal[x];
    end
  endfunction

  // Input pixel with the flags that place it in a frame
  typedef struct packed {
    logic sof;
    logic eol;
    logic stream;
    pixel_t data;
  } input_pixel_t;

  // Frame placement of an input sequence, from a channel outside every frame (after a reset or
  // an abort). The geometry comes from the configuration alone. frame_of gives the frame that
  // each pixel joins, or -1 where the pixel is dropped outside a frame, and line_error marks the
  // pixels that raise the input line error: an eol that differs from the programmed width's, and
  // an sof taken as an ordinary pixel. An sof that waits for its frame boundary is placed as it
  // is finally taken, so waits are not modelled.
  function automatic void place_input(config_t c, const ref input_pixel_t pixels [$],
                                      ref int frame_of [], ref bit line_error [],
                                      ref int frame_stream [$], ref bit frame_whole [$]);
    bit line_open;
    int line_stream;
    longint column;
    bit in_frame [2];
    longint line [2];
    int current [2];
    int stream;
    bit last_column;

    frame_of = new[pixels.size()];
    line_error = new[pixels.size()];
    frame_stream.delete();
    frame_whole.delete();
    line_open = 1'b0;
    line_stream = 0;
    column = 0;
    for (int s = 0; s < 2; s++) begin
      in_frame[s] = 1'b0;
      line[s] = 0;
      current[s] = -1;
    end

    foreach (pixels[i]) begin
      frame_of[i] = -1;
      line_error[i] = 1'b0;

      // a line belongs to the stream of its first pixel
      if (line_open)
        stream = line_stream;
      else
        stream = two_stream(c) ? int'(pixels[i].stream) : 0;

      // start, take or drop
      if (!line_open && !in_frame[stream] && pixels[i].sof) begin
        in_frame[stream] = 1'b1;
        line[stream] = 0;
        current[stream] = frame_stream.size();
        frame_stream.push_back(stream);
        frame_whole.push_back(1'b0);
      end else if (pixels[i].sof && (line_open || in_frame[stream])) begin
        line_error[i] = 1'b1;
      end
      if (line_open || in_frame[stream]) begin
        frame_of[i] = current[stream];
        if (!line_open)
          column = 0;
        last_column = column == in_width(c) - 1;
        if (pixels[i].eol != last_column)
          line_error[i] = 1'b1;
        if (last_column) begin
          line_open = 1'b0;
          line[stream]++;
          if (line[stream] == in_height(c)) begin
            in_frame[stream] = 1'b0;
            frame_whole[current[stream]] = 1'b1;
          end
        end else begin
          line_open = 1'b1;
          line_stream = stream;
          column++;
        end
      end
    end
  endfunction

endpackage
