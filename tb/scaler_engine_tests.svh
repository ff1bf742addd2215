// Test sequences of the engine testbench, included in its module

  // Frames
  function automatic input_frame new_frame(int port, int stream, int width, int height, int kind);
    input_frame frame;
    frame = new();
    frame.port = port;
    frame.stream = stream;
    frame.width = width;
    frame.height = height;
    frame.tag = new_tag(port);
    make_frame(width, height, kind, frame.pixels);
    return frame;
  endfunction

  task automatic push_part(input_frame frame, int first, int count, bit two_streams);
    push_lines(frame.port, frame.stream, frame.pixels, frame.width, first, count, frame.tag,
               two_streams);
  endtask

  task automatic push_frame(input_frame frame, bit two_streams);
    push_part(frame, 0, frame.height, two_streams);
  endtask

  function automatic expected_frame expect_input(int channel, config_t c, input_frame frame);
    return expect_frame(channel, frame.stream, c, frame.pixels, frame.port, frame.tag);
  endfunction

  // Lines of two frames of one input, alternating after a lead of the first
  task automatic push_pair(input_frame first, input_frame second, int lead, bit random_order);
    int a;
    int b;
    a = 0;
    b = 0;
    while (a < first.height || b < second.height) begin
      if (b >= second.height || (a < first.height && (a < lead || (random_order ? random_percent(50)
                                                                  : a - lead <= b)))) begin
        push_part(first, a, 1, 1'b1);
        a++;
      end else begin
        push_part(second, b, 1, 1'b1);
        b++;
      end
    end
  endtask

  // One or two frames per stream for a channel fed by its own input
  task automatic traffic(int channel, config_t c, int frames, int kind);
    input_frame first;
    input_frame second;
    expected_frame frame;
    int port;
    port = int'(c.ctrl[5:4]);
    for (int f = 0; f < frames; f++) begin
      if (two_stream(c)) begin
        first = new_frame(port, 0, in_width(c), in_height(c), kind);
        second = new_frame(port, 1, in_width(c), in_height(c), kind);
        push_pair(first, second, random_below(3), random_percent(50));
        frame = expect_input(channel, c, first);
        frame = expect_input(channel, c, second);
      end else begin
        first = new_frame(port, 0, in_width(c), in_height(c), kind);
        push_frame(first, 1'b0);
        frame = expect_input(channel, c, first);
      end
    end
  endtask

  // Point an output at a channel whose earlier frames it will not see
  task automatic map_output(int k, int channel);
    set_output(k, channel, 1'b1);
    port_channel[k] = channel;
    port_mid_line[k] = 1'b0;
    for (int s = 0; s < 2; s++) begin
      port_next[k][s] = expected[channel][s].size();
      port_skip_until[k][s] = 0;
      port_in_frame[k][s] = 1'b0;
    end
  endtask

  task automatic all_outputs_straight();
    for (int k = 0; k < 4; k++)
      map_output(k, k);
  endtask

  task automatic wait_until_queue_below(int port, int beats);
    while (source_queue[port].size() >= beats)
      @(posedge clk_core);
  endtask

  function automatic int traffic_budget(config_t c, int frames);
    return 4000 + 8 * frames * (in_height(c) + 4) * (in_width(c) + out_width(c) + 64);
  endfunction

  task automatic set_line_gaps(int low, int high);
    for (int k = 0; k < 4; k++) begin
      line_gap_min[k] = low;
      line_gap_max[k] = high;
    end
  endtask

  task automatic set_rates(int gap_percent, int ready_percent);
    for (int k = 0; k < 4; k++) begin
      source_gap_percent[k] = gap_percent;
      sink_ready_percent[k] = ready_percent;
    end
  endtask

  // Sustained workload: four channels up-scaling 1,280 to 1,920 pixels with peaking on
  task automatic test_workload();
    config_t c [4];
    input_frame frame;
    expected_frame unused;
    int input_width;
    int output_width;
    int height;
    int window_cycles;
    longint start_cycle;
    longint end_cycle;
    int start_position;
    int end_position;
    longint pixels;
    real start_ns;
    real end_ns;
    real rate;

    // Vertical factors above 1 are outside the specification, so the vertical step
    // stays at 1.0 and every output line uses vertical phase 0. Table 5 has all four
    // taps of that word non-zero, which keeps every vertical multiplier working.
    input_width = 1280;
    height = 6;
    for (int ch = 0; ch < 4; ch++) begin
      load_table(ch, 5);
      c[ch] = with_peaking(scaled_config(input_width, height, 3, 2, 1, 1, ch, 1'b0), 6, 6, 600,
                           2, 4, 5, 3);
      configure(ch, c[ch]);
    end
    output_width = out_width(c[0]);
    all_outputs_straight();

    for (int k = 0; k < 4; k++)
      source_hold[k] = 1'b1;
    for (int f = 0; f < 2; f++)
      for (int ch = 0; ch < 4; ch++) begin
        frame = new_frame(ch, 0, input_width, height, 1);
        push_frame(frame, 1'b0);
        unused = expect_input(ch, c[ch], frame);
      end
    @(posedge clk_core);
    for (int k = 0; k < 4; k++)
      source_hold[k] = 1'b0;

    // Window over output lines 1 to 3 of the second frame, so it spans two line ends
    // inside the frame. The channels start together and run the same geometry, so
    // every output must deliver a pixel in every cycle of the window.
    wait (port_pixels[0] >= longint'((height + 1) * output_width));
    window_cycles = 3 * output_width;
    @(negedge clk_core);
    for (int k = 0; k < 4; k++) begin
      window_pixels[k] = 0;
      window_idle[k] = 0;
    end
    start_cycle = cycle;
    start_ns = $realtime;
    start_position = frame_position(0);
    window_open = 1'b1;
    repeat (window_cycles) @(posedge clk_core);
    @(negedge clk_core);
    window_open = 1'b0;
    end_cycle = cycle;
    end_ns = $realtime;
    end_position = frame_position(0);

    pixels = window_pixels[0] + window_pixels[1] + window_pixels[2] + window_pixels[3];
    rate = real'(pixels) * 1000.0 / (end_ns - start_ns);
    $display("workload: %0d to %0d pixels a line, %0d pixels in %0d cycles over four channels",
             input_width, output_width, pixels, end_cycle - start_cycle);
    $display("workload: window on output 0 from line %0d column %0d to line %0d column %0d of frame %0d",
             start_position / output_width, start_position % output_width,
             (end_position - 1) / output_width, (end_position - 1) % output_width, port_frames[0]);
    $display("FIGURE mpixel_per_s %0.1f", rate);
    $display("FIGURE window_start_ns %0.0f", start_ns);
    $display("FIGURE window_end_ns %0.0f", end_ns);
    if (end_cycle - start_cycle != window_cycles)
      fail($sformatf("workload: the window is %0d cycles, not %0d", end_cycle - start_cycle,
                     window_cycles));
    for (int k = 0; k < 4; k++)
      if (window_idle[k] != 0)
        fail($sformatf("workload: output %0d idle in %0d cycles of the window, first at cycle %0d, line %0d column %0d of the frame",
                       k, window_idle[k], window_first_idle[k],
                       window_first_idle_position[k] / output_width,
                       window_first_idle_position[k] % output_width));
    if (pixels != 4 * longint'(window_cycles))
      fail($sformatf("workload: %0d pixels in %0d cycles, not four a cycle", pixels, window_cycles));

    wait_complete(4'hF, 4'hF, 80000);
    $display("FIGURE cycles %0d", cycle);
  endtask

  // Four channels at factor 1 on short lines, nothing stalls
  task automatic test_unity_rate();
    config_t c [4];
    longint start_cycle;
    longint end_cycle;
    longint start_pixels;
    longint end_pixels;
    real start_ns;
    real end_ns;
    real rate;
    input_frame frame;
    expected_frame unused;

    for (int ch = 0; ch < 4; ch++) begin
      load_table(ch, 0);
      c[ch] = with_peaking(scaled_config(256, 12, 1, 1, 1, 1, ch, 1'b0), 4, 8, 700, 1, 3, 3, 2);
      configure(ch, c[ch]);
    end
    all_outputs_straight();
    for (int k = 0; k < 4; k++)
      source_hold[k] = 1'b1;
    for (int f = 0; f < 3; f++)
      for (int ch = 0; ch < 4; ch++) begin
        frame = new_frame(ch, 0, 256, 12, 1);
        push_frame(frame, 1'b0);
        unused = expect_input(ch, c[ch], frame);
      end
    @(posedge clk_core);
    for (int k = 0; k < 4; k++)
      source_hold[k] = 1'b0;

    // Window over output lines 2 to 8 of the second frame of output 0. The
    // channels start together, so every output is inside a frame there, and at
    // factor 1 each must deliver a pixel in every cycle of the window.
    wait (port_frames[0] >= 2);
    repeat (2 * 256) @(posedge clk_core);
    start_cycle = cycle;
    start_ns = $realtime;
    start_pixels = port_pixels[0] + port_pixels[1] + port_pixels[2] + port_pixels[3];
    repeat (6 * 256) @(posedge clk_core);
    end_cycle = cycle;
    end_ns = $realtime;
    end_pixels = port_pixels[0] + port_pixels[1] + port_pixels[2] + port_pixels[3];
    rate = real'(end_pixels - start_pixels) * 1000.0 / (end_ns - start_ns);
    $display("unity rate: %0d pixels in %0d cycles over four channels, %0.0f to %0.0f ns",
             end_pixels - start_pixels, end_cycle - start_cycle, start_ns, end_ns);
    $display("FIGURE unity_mpixel_per_s %0.1f", rate);
    if (end_cycle - start_cycle != 6 * 256)
      fail($sformatf("unity rate: the window is %0d cycles, not %0d", end_cycle - start_cycle,
                     6 * 256));
    if (end_pixels - start_pixels != 4 * (end_cycle - start_cycle))
      fail($sformatf("unity rate: %0d pixels in %0d cycles, not four a cycle",
                     end_pixels - start_pixels, end_cycle - start_cycle));
    wait_complete(4'hF, 4'hF, 40000);
  endtask

  // Port-to-port latency at factor 1 on every channel, in both stream arrangements
  task automatic test_latency();
    string arrangement;
    config_t c;
    input_frame first;
    input_frame second;
    expected_frame unused;

    for (int ch = 0; ch < 4; ch++)
      load_table(ch, 3);
    all_outputs_straight();
    for (int mode = 0; mode < 2; mode++) begin
      for (int ch = 0; ch < 4; ch++) begin
        c = with_peaking(scaled_config(64, 8, 1, 1, 1, 1, ch, 1'(mode)), 3, 4, 900, 1, 2, 3, 4);
        configure(ch, c);
        latency_min = 1000;
        latency_max = 0;
        latency_samples = 0;
        latency_stalled = 0;
        latency_wrong = 0;
      end
      record_accepts = 1'b1;
      latency_check = 1'b1;
      for (int ch = 0; ch < 4; ch++) begin
        c = with_peaking(scaled_config(64, 8, 1, 1, 1, 1, ch, 1'(mode)), 3, 4, 900, 1, 2, 3, 4);
        for (int f = 0; f < 2; f++) begin
          first = new_frame(ch, 0, 64, 8, 0);
          if (mode == 1) begin
            second = new_frame(ch, 1, 64, 8, 0);
            push_pair(first, second, 0, 1'b0);
            unused = expect_input(ch, c, second);
          end else begin
            push_frame(first, 1'b0);
          end
          unused = expect_input(ch, c, first);
        end
      end
      wait_complete(4'hF, 4'hF, 20000);
      arrangement = (mode == 1) ? "two_streams" : "one_stream";
      $display("latency, %s: %0d samples, %0d to %0d cycles, %0d pixels stalled by a drain",
               arrangement, latency_samples, latency_min, latency_max, latency_stalled);
      if (latency_samples + latency_stalled < 4 * 2 * (mode + 1) * 6 * 64)
        fail($sformatf("latency: only %0d samples", latency_samples + latency_stalled));
      if (latency_stalled * 8 > latency_samples)
        fail($sformatf("latency: %0d of the pixels were stalled", latency_stalled));
      if (latency_samples != 0 && latency_min == latency_max)
        $display("FIGURE latency_cycles_%s %0d", arrangement, latency_min);
      latency_check = 1'b0;
      record_accepts = 1'b0;
      for (int k = 0; k < 4; k++)
        accept_cycle[k].delete();
    end
  endtask

  // Widths of every residue, line-end gaps, drains, large lines, back-to-back rates
  task automatic test_geometry();
    config_t c [4];
    config_t old_set;
    config_t new_set;
    input_frame first;
    input_frame second;
    input_frame frame;
    expected_frame unused;
    int vertical [4][2];
    int horizontal [4][2];
    int tables [4];

    for (int ch = 0; ch < 4; ch++)
      load_table(ch, 3);
    all_outputs_straight();
    for (int k = 0; k < 4; k++)
      stream_noise[k] = 1'b1;

    // every width residue with 0 to 2 idle cycles at line ends (R1), two frames back to back
    for (int mode = 0; mode < 2; mode++)
      for (int gap = 0; gap < 3; gap++) begin
        set_line_gaps(gap, gap);
        for (int ch = 0; ch < 4; ch++) begin
          c[ch] = random_peaking(scaled_config(28 + ch + 4 * gap, 6, 1, 1, 1, 1, ch, 1'(mode)));
          configure(ch, c[ch]);
        end
        for (int ch = 0; ch < 4; ch++)
          traffic(ch, c[ch], 2, 0);
        wait_complete(4'hF, 4'hF, 20000);
      end

    // long lines: 1,366 with random line-end gaps, 2,048, and 1,024 in two streams
    set_line_gaps(0, 2);
    c[0] = random_peaking(scaled_config(1366, 5, 1, 1, 1, 1, 0, 1'b0));
    c[1] = random_peaking(scaled_config(2048, 4, 1, 1, 1, 1, 1, 1'b0));
    c[2] = random_peaking(scaled_config(1024, 4, 1, 1, 1, 1, 2, 1'b1));
    c[3] = random_peaking(scaled_config(1366, 4, 2, 3, 1, 1, 3, 1'b0));
    for (int ch = 0; ch < 4; ch++) begin
      configure(ch, c[ch]);
      traffic(ch, c[ch], 1, 0);
    end
    wait_complete(4'hF, 4'hF, 60000);
    set_line_gaps(0, 0);

    // vertical factors 1, 1/2, 1/4 and 3/4 with the source stopping after one frame (R2),
    // then three frames with no blanking (second review case 2)
    vertical = '{'{1, 1}, '{1, 2}, '{1, 4}, '{3, 4}};
    for (int mode = 0; mode < 2; mode++)
      for (int frames = 1; frames <= 3; frames += 2) begin
        for (int ch = 0; ch < 4; ch++) begin
          c[ch] = random_peaking(scaled_config(24 + 8 * ch, 12, 1, 1, vertical[ch][0],
                                               vertical[ch][1], ch, 1'(mode)));
          configure(ch, c[ch]);
          traffic(ch, c[ch], frames, 1);
        end
        wait_complete(4'hF, 4'hF, 30000);
        for (int ch = 0; ch < 4; ch++)
          $display("vertical %0d/%0d, %s: %0d output lines of %0d", vertical[ch][0],
                   vertical[ch][1], mode ? "two streams" : "one stream", output_lines(c[ch]),
                   in_height(c[ch]));
      end

    // output heights below what the input gives, so the frame ends on the programmed
    // height, in both stream modes on every channel
    for (int mode = 0; mode < 2; mode++) begin
      for (int ch = 0; ch < 4; ch++) begin
        c[ch] = random_peaking(channel_config(20 + 4 * ch, 9, 20 + 4 * ch, 3 + (ch & 1), 32'h10000,
                                              32'h10000, 32'h10000 + 32'h3000 * ch, ch, 1'(mode)));
        configure(ch, c[ch]);
        traffic(ch, c[ch], 2, 0);
      end
      wait_complete(4'hF, 4'hF, 30000);
    end

    // In two streams, a set committed during frames that end on the programmed height
    // loads only after each stream's last output line has left the channel. The last
    // output line comes with the last input line, so it is still in flight when the
    // input ends.
    for (int ch = 0; ch < 4; ch++) begin
      old_set = with_peaking(channel_config(24, 6, 24, 4, 32'h10000, 32'h10000, 32'h10000, ch, 1'b1),
                             0, 0, 1023, 0, 0, 0, 0);
      new_set = with_peaking(old_set, 15, 0, 1023, 7, 7, 7, 7);
      configure(ch, old_set);
      source_hold[ch] = 1'b1;
      first = new_frame(ch, 0, 24, 6, 0);
      second = new_frame(ch, 1, 24, 6, 0);
      push_pair(first, second, 0, 1'b0);
      unused = expect_input(ch, old_set, first);
      unused = expect_input(ch, old_set, second);
      first = new_frame(ch, 0, 24, 6, 0);
      second = new_frame(ch, 1, 24, 6, 0);
      push_pair(first, second, 0, 1'b0);
      unused = expect_input(ch, new_set, first);
      unused = expect_input(ch, new_set, second);
      source_hold[ch] = 1'b0;
      wait_cycles(60);
      write_set(ch, new_set);
      commit(ch);
      wait_complete(4'(1 << ch), 4'(1 << ch), 20000);
    end

    // back-to-back lines at horizontal factors 2, 1, 1/2 and 1/4 (R3, R11)
    horizontal = '{'{2, 1}, '{1, 1}, '{1, 2}, '{1, 4}};
    tables = '{0, 0, 1, 2};
    for (int ch = 0; ch < 4; ch++) begin
      load_table(ch, tables[ch]);
      stream_noise[ch] = 1'b0;
      c[ch] = with_peaking(scaled_config((ch == 0) ? 32 : 64, 6, horizontal[ch][0],
                                         horizontal[ch][1], 1, 1, ch, 1'b0), 5, 6, 800, 2, 2, 2, 1);
      configure(ch, c[ch]);
    end
    port_continuous[0] = 1'b1;
    port_continuous[1] = 1'b1;
    source_continuous[1] = 1'b1;
    source_continuous[2] = 1'b1;
    source_continuous[3] = 1'b1;
    for (int k = 0; k < 4; k++)
      source_hold[k] = 1'b1;
    for (int f = 0; f < 3; f++)
      for (int ch = 0; ch < 4; ch++) begin
        frame = new_frame(ch, 0, in_width(c[ch]), 6, 1);
        push_frame(frame, 1'b0);
        unused = expect_input(ch, c[ch], frame);
      end
    for (int k = 0; k < 4; k++)
      source_hold[k] = 1'b0;
    wait_complete(4'hF, 4'hF, 20000);
    for (int k = 0; k < 4; k++) begin
      port_continuous[k] = 1'b0;
      source_continuous[k] = 1'b0;
    end
  endtask

  // Random backpressure and random input gaps, no pixel lost or repeated (R10)
  task automatic test_stalls();
    config_t c [4];
    int gap [4];
    int ready [4];

    for (int ch = 0; ch < 4; ch++)
      load_table(ch, 3);
    all_outputs_straight();
    for (int round = 0; round < 6; round++) begin
      for (int k = 0; k < 4; k++) begin
        case (round)
          0: begin
            gap[k] = 0;
            ready[k] = 50;
          end
          1: begin
            gap[k] = 40;
            ready[k] = 100;
          end
          2: begin
            gap[k] = 0;
            ready[k] = 10 + 25 * k;
          end
          default: begin
            gap[k] = random_below(70);
            ready[k] = random_range(20, 100);
          end
        endcase
        source_gap_percent[k] = gap[k];
        sink_ready_percent[k] = ready[k];
        stream_noise[k] = random_percent(50);
      end
      set_line_gaps(0, round % 3);
      for (int ch = 0; ch < 4; ch++) begin
        c[ch] = random_config(ch, 1'(round % 2), 16, 48, 4, 8);
        configure(ch, c[ch]);
        traffic(ch, c[ch], 2, round % 3);
      end
      wait_complete(4'hF, 4'hF, 60000);
    end
    set_rates(0, 100);
  endtask

  // Coefficient access to stopped and running channels (R4)
  task automatic test_coef();
    coef_word_t words [64];
    logic [63:0] word;
    logic [31:0] data;
    config_t c;
    config_t stopped;
    input_frame frame;
    expected_frame unused;

    // stopped channels: every word round-trips
    for (int ch = 0; ch < 4; ch++) begin
      build_table(4, words);
      load_coefficients(ch, words);
    end
    for (int ch = 0; ch < 4; ch++)
      for (int w = 0; w < 64; w++) begin
        read_coefficient(ch, w, word);
        if (word != channel_coef[ch][w])
          fail($sformatf("channel %0d coefficient word %0d reads 0x%016h, wrote 0x%016h", ch, w, word,
                         channel_coef[ch][w]));
      end
    reg_expect(REG_ERROR, 32'h0000_000F, 32'h0, "no coefficient error on stopped channels");

    // staging: the low half waits for the high half of the same access
    reg_write_word(channel_base(1) + CH_COEF + 16'(8 * 7), 32'h1234_5678);
    reg_write_word(channel_base(1) + CH_COEF + 16'(8 * 9), 32'h0BAD_F00D);
    reg_write_word(channel_base(1) + CH_COEF + 16'(8 * 9 + 4), 32'h0765_4321);
    channel_coef[1][9] = 64'h0765_4321_0BAD_F00D;
    read_coefficient(1, 7, word);
    if (word != channel_coef[1][7])
      fail($sformatf("channel 1 word 7 changed by a low-half write alone: 0x%016h", word));
    read_coefficient(1, 9, word);
    if (word != channel_coef[1][9])
      fail($sformatf("channel 1 word 9 reads 0x%016h, expected 0x%016h", word, channel_coef[1][9]));

    // a running channel refuses the memory and keeps filtering with its own words
    for (int ch = 0; ch < 4; ch++)
      load_table(ch, 3);
    all_outputs_straight();
    c = random_peaking(channel_config(40, 10, 45, 10, 32'hE38E, 32'h10000, 32'h1_3333, 0, 1'b0));
    configure(0, c);
    source_hold[0] = 1'b1;
    for (int f = 0; f < 2; f++) begin
      frame = new_frame(0, 0, 40, 10, 1);
      push_frame(frame, 1'b0);
      unused = expect_input(0, c, frame);
    end
    source_hold[0] = 1'b0;
    wait_until_queue_below(0, 40 * 5);
    // the source stops in mid-frame, so channel 0 stays enabled and busy
    source_hold[0] = 1'b1;
    wait_input_quiet(0, 2000);
    write_coefficient(0, 3, 64'hFFFF_FFFF_FFFF_FFFF);
    write_coefficient(0, 40, 64'h0);
    reg_expect(channel_base(0) + CH_COEF + 16'(8 * 3), 32'hFFFF_FFFF, 32'h0,
               "coefficient read of a running channel returns zero");
    reg_expect(REG_ERROR, 32'h0000_000F, 32'h1, "coefficient error of channel 0 alone");

    // disabling takes effect at the frame boundary, so the channel still refuses
    stopped = c;
    stopped.ctrl[0] = 1'b0;
    reg_write_word(REG_ERROR, 32'h1);
    reg_expect(REG_ERROR, 32'h0000_000F, 32'h0, "coefficient error cleared by writing one");
    write_set(0, stopped);
    commit(0);
    write_coefficient(0, 5, 64'h0);
    reg_expect(REG_ERROR, 32'h0000_000F, 32'h1, "coefficient write to a busy channel refused");
    source_hold[0] = 1'b0;
    wait_complete(4'h1, 4'h1, 20000);
    wait_not_pending(0, 20);
    for (int w = 3; w <= 40; w += 37) begin
      read_coefficient(0, w, word);
      if (word != channel_coef[0][w])
        fail($sformatf("channel 0 word %0d was changed while running: 0x%016h", w, word));
    end
    read_coefficient(0, 5, word);
    if (word != channel_coef[0][5])
      fail($sformatf("channel 0 word 5 was changed while busy: 0x%016h", word));
    reg_write_word(REG_ERROR, 32'hF);

    // a new word 0 and a new vertical word 32 reach the filter of a stopped channel
    c = random_peaking(scaled_config(32, 6, 1, 1, 1, 1, 1, 1'b0));
    configure(1, c);
    traffic(1, c, 1, 0);
    wait_complete(4'h2, 4'h2, 20000);
    stopped = c;
    stopped.ctrl[0] = 1'b0;
    configure(1, stopped);
    write_coefficient(1, 0, add_noise(random_word(H_TAPS, 1'b0), H_TAPS));
    write_coefficient(1, 32, add_noise(random_word(4, 1'b0), 4));
    read_coefficient(1, 0, word);
    channel_coef[1][0] = word;
    read_coefficient(1, 32, word);
    channel_coef[1][32] = word;
    configure(1, c);
    traffic(1, c, 1, 0);
    wait_complete(4'h2, 4'h2, 20000);
    reg_expect(REG_ERROR, 32'h0000_000F, 32'h0, "no coefficient error on a stopped channel");

    // Every channel in both stream modes: sums below zero clamp in the direct form,
    // a vertical word rewritten between frames is used by the next frame, and the
    // transposed form folds its border sums into each stream's first and last pixels.
    // Peaking is off and the rewritten word stays inside the output range, so a
    // stale word cannot hide behind a clamp.
    for (int ch = 0; ch < 4; ch++)
      for (int mode = 0; mode < 2; mode++) begin
        load_table(ch, 4);
        c = with_peaking(scaled_config(24, 6, 3, 2, 1, 1, ch, 1'(mode)), 0, 0, 1023, 0, 0, 0, 0);
        configure(ch, c);
        traffic(ch, c, 1, 0);
        wait_complete(4'(1 << ch), 4'(1 << ch), 20000);
        load_table(ch, 0);
        configure(ch, c);
        traffic(ch, c, 1, 0);
        wait_complete(4'(1 << ch), 4'(1 << ch), 20000);
        stopped = c;
        stopped.ctrl[0] = 1'b0;
        configure(ch, stopped);
        write_coefficient(ch, 32, pack_taps(0, 150, 106, 0, 0, 0));
        channel_coef[ch][32] = pack_taps(0, 150, 106, 0, 0, 0);
        configure(ch, c);
        traffic(ch, c, 1, 0);
        wait_complete(4'(1 << ch), 4'(1 << ch), 20000);

        // all-positive taps at factor 1/2, so every border sum lies between 0 and 1
        stopped = programmed[ch];
        stopped.ctrl[0] = 1'b0;
        configure(ch, stopped);
        for (int w = 0; w < 32; w++) begin
          write_coefficient(ch, w, pack_taps(40 + w, 64, 80 - w, 64, 64, 64));
          channel_coef[ch][w] = pack_taps(40 + w, 64, 80 - w, 64, 64, 64);
        end
        c = with_peaking(scaled_config(32, 6, 1, 2, 1, 1, ch, 1'(mode)), 0, 0, 1023, 0, 0, 0, 0);
        configure(ch, c);
        traffic(ch, c, 1, 0);
        wait_complete(4'(1 << ch), 4'(1 << ch), 20000);
      end
    reg_expect(REG_ERROR, 32'h0000_000F, 32'h0, "no coefficient error on stopped channels");
  endtask

  // Commit placed old_value, at and after an sof; pending writes; abort; two-stream boundaries
  // Two streams, offset by four lines, load a set committed in mid-frame each at
  // its own boundary (second review case 5)
  task automatic two_stream_boundaries(int ch, config_t a, config_t b);
    input_frame first;
    input_frame second;
    input_frame third;
    input_frame fourth;
    expected_frame unused;
    configure(ch, a);
    first = new_frame(ch, 0, 32, 8, 0);
    second = new_frame(ch, 1, 32, 8, 0);
    third = new_frame(ch, 0, 32, 8, 0);
    fourth = new_frame(ch, 1, 32, 8, 0);
    unused = expect_input(ch, a, first);
    unused = expect_input(ch, a, second);
    unused = expect_input(ch, b, third);
    unused = expect_input(ch, b, fourth);
    push_part(first, 0, 4, 1'b1);
    for (int line = 0; line < 2; line++) begin
      push_part(first, 4 + line, 1, 1'b1);
      push_part(second, line, 1, 1'b1);
    end
    wait_source_idle(ch, 4000);
    source_hold[ch] = 1'b1;
    write_set(ch, b);
    commit(ch);
    reg_expect(channel_base(ch) + CH_COMMIT, 32'h1, 32'h1, "two-stream commit pending");
    for (int line = 0; line < 2; line++) begin
      push_part(first, 6 + line, 1, 1'b1);
      push_part(second, 2 + line, 1, 1'b1);
    end
    for (int line = 0; line < 2; line++) begin
      push_part(third, line, 1, 1'b1);
      push_part(second, 4 + line, 1, 1'b1);
    end
    source_hold[ch] = 1'b0;
    wait_source_idle(ch, 8000);
    wait_cycles(400);
    reg_expect(channel_base(ch) + CH_COMMIT, 32'h1, 32'h1,
               "pending while stream 1 is still in its frame");
    for (int line = 0; line < 2; line++) begin
      push_part(third, 2 + line, 1, 1'b1);
      push_part(second, 6 + line, 1, 1'b1);
    end
    for (int line = 0; line < 4; line++) begin
      push_part(third, 4 + line, 1, 1'b1);
      push_part(fourth, line, 1, 1'b1);
    end
    push_part(fourth, 4, 4, 1'b1);
    wait_complete(4'(1 << ch), 4'(1 << ch), 30000);
    reg_expect(channel_base(ch) + CH_COMMIT, 32'h1, 32'h0, "both streams loaded");
  endtask

  // Two streams offset as above, with a commit that moves the channel to another
  // input: the stream that ends its frame first drops its next frame until the
  // other has ended, and the new input is then taken from its next sof
  task automatic two_stream_input_change(int ch, config_t a, config_t b);
    config_t stopped;
    input_frame first;
    input_frame second;
    input_frame dropped;
    input_frame third;
    input_frame fourth;
    expected_frame unused;
    int old_port;
    int new_port;
    old_port = int'(a.ctrl[5:4]);
    new_port = int'(b.ctrl[5:4]);
    for (int other = 0; other < 4; other++)
      if (other != ch && programmed[other].ctrl[0]) begin
        stopped = programmed[other];
        stopped.ctrl[0] = 1'b0;
        configure(other, stopped);
      end
    configure(ch, a);
    first = new_frame(old_port, 0, in_width(a), in_height(a), 0);
    second = new_frame(old_port, 1, in_width(a), in_height(a), 0);
    dropped = new_frame(old_port, 0, in_width(a), in_height(a), 0);
    third = new_frame(new_port, 0, in_width(b), in_height(b), 0);
    fourth = new_frame(new_port, 1, in_width(b), in_height(b), 0);
    unused = expect_input(ch, a, first);
    unused = expect_input(ch, a, second);
    unused = expect_input(ch, b, third);
    unused = expect_input(ch, b, fourth);
    push_part(first, 0, 4, 1'b1);
    push_part(second, 0, 1, 1'b1);
    wait_source_idle(old_port, 4000);
    source_hold[old_port] = 1'b1;
    write_set(ch, b);
    commit(ch);
    reg_expect(channel_base(ch) + CH_COMMIT, 32'h1, 32'h1, "input change pending");
    for (int line = 4; line < in_height(a); line++)
      push_part(first, line, 1, 1'b1);
    for (int line = 0; line < in_height(a); line++) begin
      push_part(dropped, line, 1, 1'b1);
      if (line + 1 < in_height(a))
        push_part(second, line + 1, 1, 1'b1);
    end
    source_hold[old_port] = 1'b0;
    push_pair(third, fourth, 0, 1'b0);
    wait_complete(4'(1 << ch), 4'(1 << new_port), 30000);
    reg_expect(channel_base(ch) + CH_COMMIT, 32'h1, 32'h0, "input change loaded");

    // the old input is no longer selected, so what is left of its frame stays queued
    source_flush[old_port] = 1'b1;
    wait_cycles(4);
  endtask

  task automatic test_commit();
    config_t a;
    config_t b;
    config_t x;
    config_t y;
    input_frame frame;
    input_frame first;
    input_frame second;
    input_frame third;
    input_frame fourth;
    expected_frame unused;
    logic [31:0] data;
    int delay;

    for (int ch = 0; ch < 4; ch++)
      load_table(ch, 3);
    all_outputs_straight();

    // mid-frame geometry writes with the commit after the sof (R5)
    a = random_peaking(scaled_config(40, 8, 3, 2, 1, 1, 0, 1'b0));
    b = random_peaking(scaled_config(32, 10, 1, 2, 1, 2, 0, 1'b0));
    configure(0, a);
    first = new_frame(0, 0, 40, 8, 1);
    push_part(first, 0, 4, 1'b0);
    unused = expect_input(0, a, first);
    wait_source_idle(0, 2000);
    source_hold[0] = 1'b1;
    write_set(0, b);
    reg_expect(channel_base(0) + CH_COMMIT, 32'h1, 32'h0, "no commit pending old_value the commit");
    commit(0);
    reg_expect(channel_base(0) + CH_COMMIT, 32'h1, 32'h1, "commit pending in mid-frame");
    reg_expect(REG_STATUS, 32'h0000_00F0, 32'h0000_0010, "STATUS shows channel 0 pending");
    push_part(first, 4, 4, 1'b0);
    second = new_frame(0, 0, 32, 10, 1);
    push_frame(second, 1'b0);
    unused = expect_input(0, b, second);
    source_hold[0] = 1'b0;
    wait_complete(4'h1, 4'h1, 20000);
    reg_expect(channel_base(0) + CH_COMMIT, 32'h1, 32'h0, "commit loaded at the frame boundary");

    // commit of an idle channel ahead of an sof loads at once
    a = random_peaking(scaled_config(36, 6, 2, 1, 1, 1, 0, 1'b0));
    write_set(0, a);
    commit(0);
    wait_not_pending(0, 20);
    traffic(0, a, 1, 0);
    wait_complete(4'h1, 4'h1, 20000);

    // commit racing an sof: the set loads at that boundary or the next, never inside a frame
    x = a;
    for (int trial = 0; trial < 12; trial++) begin
      y = random_peaking(channel_config(36, 6, random_range(20, 60), random_range(3, 6),
                                        random_range(32'h9000, 32'h1_C000), 32'h10000,
                                        random_range(32'h10000, 32'h1_8000), 0, 1'b0));
      y.h_step_inv = 32'(int'((64'h1_0000_0000 + longint'(y.h_step[18:0]) - 1) /
                              longint'(y.h_step[18:0])));
      if (y.h_step_inv > 32'h10000)
        y.h_step_inv = 32'h10000;
      write_set(0, y);
      first = new_frame(0, 0, 36, 6, 0);
      second = new_frame(0, 0, 36, 6, 0);
      source_hold[0] = 1'b1;
      push_frame(first, 1'b0);
      push_frame(second, 1'b0);
      expect_either(0, 0, x, y, first.pixels, 0, first.tag);
      unused = expect_input(0, y, second);
      delay = 3 * trial;
      fork
        commit(0);
        begin
          wait_cycles(delay);
          source_hold[0] = 1'b0;
        end
      join
      wait_complete(4'h1, 4'h1, 20000);
      reg_expect(channel_base(0) + CH_COMMIT, 32'h1, 32'h0, "racing commit has loaded");
      x = y;
    end

    // writes while pending are rejected and the set stays readable (second review case 6)
    a = random_peaking(scaled_config(48, 8, 1, 1, 1, 1, 1, 1'b0));
    b = random_peaking(scaled_config(48, 8, 5, 4, 3, 4, 1, 1'b0));
    configure(1, a);
    first = new_frame(1, 0, 48, 8, 0);
    push_part(first, 0, 3, 1'b0);
    unused = expect_input(1, a, first);
    wait_source_idle(1, 2000);
    source_hold[1] = 1'b1;
    write_set(1, b);
    commit(1);
    reg_write_word(channel_base(1) + CH_IN_SIZE, 32'h0004_0010);
    reg_expect(REG_ERROR, 32'h0000_00F0, 32'h0000_0020, "write rejected while pending");
    reg_write_word(REG_ERROR, 32'h0000_0020);
    reg_write_word(channel_base(1) + CH_PEAK, 32'h0);
    reg_expect(REG_ERROR, 32'h0000_00F0, 32'h0000_0020, "second write rejected while pending");
    reg_write_word(REG_ERROR, 32'h0000_0020);
    reg_expect(REG_ERROR, 32'h0000_00F0, 32'h0, "rejection error cleared while pending");
    reg_write_word(channel_base(1) + CH_COMMIT, 32'h1);
    reg_expect(REG_ERROR, 32'h0000_00F0, 32'h0000_0020, "commit rejected while pending");
    reg_expect(channel_base(1) + CH_IN_SIZE, 32'hFFFF_FFFF, b.in_size, "programmed set kept");
    reg_expect(channel_base(1) + CH_PEAK, 32'hFFFF_FFFF, b.peak, "programmed set kept");
    reg_expect(channel_base(1) + CH_COMMIT, 32'h1, 32'h1, "commit still pending");
    reg_expect(REG_STATUS, 32'h0000_00F0, 32'h0000_0020, "STATUS shows channel 1 pending");
    push_part(first, 3, 5, 1'b0);
    second = new_frame(1, 0, 48, 8, 0);
    push_frame(second, 1'b0);
    unused = expect_input(1, b, second);
    source_hold[1] = 1'b0;
    wait_complete(4'h2, 4'h2, 20000);
    reg_expect(channel_base(1) + CH_COMMIT, 32'h1, 32'h0, "pending cleared after the boundary");
    reg_expect(REG_ERROR, 32'h0000_00F0, 32'h0000_0020, "rejection error is sticky");
    reg_write_word(REG_ERROR, 32'h0000_0020);
    reg_expect(REG_ERROR, 32'h0001_0FFF, 32'h0, "errors cleared");

    // abort of a channel whose source stopped in mid-frame (second review case 4)
    a = random_peaking(scaled_config(32, 10, 1, 1, 1, 1, 2, 1'b0));
    configure(2, a);
    first = new_frame(2, 0, 32, 10, 0);
    push_part(first, 0, 7, 1'b0);
    unused = expect_input(2, a, first);
    unused.may_cut = 1'b1;
    wait_source_idle(2, 4000);
    wait_cycles(300);
    reg_expect(channel_base(2) + CH_COMMIT, 32'h100, 32'h0, "channel busy in a stopped frame");
    reg_write_word(channel_base(2) + CH_COMMIT, 32'h2);
    wait_cycles(50);
    reg_expect(channel_base(2) + CH_COMMIT, 32'h301, 32'h300, "idle and enabled after the abort");
    settle_cut_frames(2);
    traffic(2, a, 2, 0);
    wait_complete(4'h4, 4'h4, 20000);

    // abort and commit in one write, stopped in mid-line: the new set loads at once
    b = random_peaking(scaled_config(40, 6, 1, 2, 1, 1, 2, 1'b0));
    first = new_frame(2, 0, 32, 10, 0);
    push_part(first, 0, 5, 1'b0);
    for (int column = 0; column < 9; column++)
      void'(source_queue[2].pop_back());
    unused = expect_input(2, a, first);
    unused.may_cut = 1'b1;
    wait_source_idle(2, 4000);
    wait_cycles(300);
    write_set(2, b);
    reg_write_word(channel_base(2) + CH_COMMIT, 32'h3);
    wait_not_pending(2, 20);
    settle_cut_frames(2);
    traffic(2, b, 2, 0);
    wait_complete(4'h4, 4'h4, 20000);

    // two streams load their sets at their own boundaries (second review case 5), in
    // direct and in transposed form, and a channel-wide change waits for both streams
    two_stream_boundaries(3, random_peaking(scaled_config(32, 8, 1, 1, 1, 1, 3, 1'b1)),
                          random_peaking(scaled_config(32, 8, 3, 2, 1, 2, 3, 1'b1)));
    two_stream_boundaries(0, random_peaking(scaled_config(32, 8, 1, 2, 1, 1, 0, 1'b1)),
                          random_peaking(scaled_config(32, 8, 3, 4, 1, 2, 0, 1'b1)));
    two_stream_input_change(0, random_peaking(scaled_config(24, 8, 1, 1, 1, 1, 0, 1'b1)),
                            random_peaking(scaled_config(24, 8, 1, 1, 1, 1, 1, 1'b1)));
    reg_expect(REG_ERROR, 32'h0001_0FFF, 32'h0, "no errors");
  endtask

  // Input and output switching (second review cases 1 and 3, R5)
  task automatic test_switch();
    longint pixels_before;
    config_t a;
    config_t b;
    config_t c [4];
    input_frame frames [$];
    input_frame frame;
    expected_frame unused;
    logic [31:0] data;
    int current;
    int first_index;
    int port_one_next;
    longint taken;

    for (int ch = 0; ch < 4; ch++)
      load_table(ch, 3);

    // an input switch never starts on the old input's queued sof (case 1)
    all_outputs_straight();
    a = random_peaking(scaled_config(32, 6, 1, 1, 1, 1, 0, 1'b0));
    b = a;
    b.ctrl[5:4] = 2'd1;
    configure(0, a);
    frame = new_frame(0, 0, 32, 6, 0);
    push_part(frame, 0, 3, 1'b0);
    unused = expect_input(0, a, frame);
    wait_source_idle(0, 2000);
    source_hold[0] = 1'b1;
    write_set(0, b);
    commit(0);
    push_part(frame, 3, 3, 1'b0);
    for (int f = 0; f < 2; f++) begin
      frame = new_frame(0, 0, 32, 6, 0);
      push_frame(frame, 1'b0);
    end
    for (int f = 0; f < 2; f++) begin
      frame = new_frame(1, 0, 32, 6, 0);
      push_frame(frame, 1'b0);
      unused = expect_input(0, b, frame);
    end
    source_hold[0] = 1'b0;
    wait_complete(4'h1, 4'h2, 20000);
    wait_cycles(200);
    if (source_queue[0].size() == 0)
      fail("input 0 drained although no channel selects it");
    reg_expect(channel_base(0) + CH_COMMIT, 32'h1, 32'h0, "input switch loaded");
    core_reset(6);
    wait_cycles(10);

    // a switch to an input in mid-frame starts at that input's next sof (R5)
    for (int ch = 0; ch < 4; ch++)
      load_table(ch, 3);
    all_outputs_straight();
    c[2] = random_peaking(scaled_config(48, 8, 1, 1, 1, 1, 2, 1'b0));
    c[3] = random_peaking(scaled_config(48, 8, 2, 3, 3, 4, 3, 1'b0));
    configure(2, c[2]);
    configure(3, c[3]);
    for (int f = 0; f < 6; f++) begin
      frame = new_frame(2, 0, 48, 8, 0);
      push_frame(frame, 1'b0);
      unused = expect_input(2, c[2], frame);
      frames.push_back(frame);
    end
    frame = new_frame(3, 0, 48, 8, 0);
    push_part(frame, 0, 4, 1'b0);
    unused = expect_input(3, c[3], frame);
    wait_source_idle(3, 4000);
    b = c[3];
    b.ctrl[5:4] = 2'd2;
    write_set(3, b);
    commit(3);
    push_part(frame, 4, 4, 1'b0);
    wait_not_pending(3, 100);
    current = int'(source_beat[2].tag);
    first_index = expected[3][0].size();
    foreach (frames[i])
      if (frames[i].tag >= current)
        unused = expect_input(3, b, frames[i]);
    port_skip_until[3][0] = first_index + 1;
    wait_complete(4'hC, 4'hC, 40000);
    core_reset(6);
    wait_cycles(10);

    // an output moved between running channels gets whole frames only (case 3)
    for (int ch = 0; ch < 4; ch++)
      load_table(ch, 3);
    c[0] = random_peaking(scaled_config(40, 6, 1, 1, 1, 1, 0, 1'b0));
    c[1] = random_peaking(scaled_config(32, 6, 3, 2, 1, 1, 1, 1'b0));
    c[2] = random_peaking(scaled_config(24, 6, 1, 1, 1, 1, 2, 1'b0));
    c[3] = random_peaking(scaled_config(32, 6, 1, 2, 1, 1, 3, 1'b0));
    for (int ch = 0; ch < 4; ch++)
      configure(ch, c[ch]);
    set_output(0, 0, 1'b1);
    set_output(1, 1, 1'b1);
    set_output(2, 2, 1'b1);

    // channel 3 runs with no output, so its frames are discarded
    port_checked[3] = 1'b0;
    pixels_before = port_pixels[3];
    traffic(3, c[3], 2, 0);
    wait_source_idle(3, 4000);
    for (int s = 0; s < 2; s++)
      expected[3][s].delete();
    if (port_pixels[3] != pixels_before)
      fail($sformatf("output 3 delivered %0d pixels while disabled", port_pixels[3] - pixels_before));

    for (int f = 0; f < 6; f++) begin
      frame = new_frame(1, 0, 32, 6, 0);
      push_frame(frame, 1'b0);
      unused = expect_input(1, c[1], frame);
    end
    for (int f = 0; f < 6; f++) begin
      frame = new_frame(3, 0, 32, 6, 0);
      push_frame(frame, 1'b0);
      unused = expect_input(3, c[3], frame);
    end
    for (int f = 0; f < 2; f++) begin
      frame = new_frame(0, 0, 40, 6, 0);
      push_frame(frame, 1'b0);
      unused = expect_input(0, c[0], frame);
    end
    frame = new_frame(0, 0, 40, 6, 0);
    push_part(frame, 0, 3, 1'b0);
    unused = expect_input(0, c[0], frame);
    wait_source_idle(0, 8000);
    source_hold[0] = 1'b1;

    // output 0 from channel 0 in mid-frame to channel 1, output 2 from idle channel 2 to 3,
    // output 3 enabled onto channel 3
    set_output(0, 1, 1'b1);
    set_output(2, 3, 1'b1);
    set_output(3, 3, 1'b1);
    reg_expect(REG_STATUS, 32'h0000_1000, 32'h0000_1000, "output 0 switch pending in mid-frame");
    port_one_next = port_next[1][0];
    port_switch_channel[0] = 1;
    port_switch_next[0] = port_one_next;
    port_switch_skip[0] = port_one_next + 2;
    port_switch_channel[2] = 3;
    port_switch_next[2] = 0;
    port_switch_skip[2] = 5;
    port_checked[3] = 1'b1;
    port_channel[3] = 3;
    port_next[3][0] = 0;
    port_skip_until[3][0] = 5;
    push_part(frame, 3, 3, 1'b0);
    for (int f = 0; f < 2; f++) begin
      frame = new_frame(0, 0, 40, 6, 0);
      push_frame(frame, 1'b0);
    end
    source_hold[0] = 1'b0;
    wait_complete(4'hF, 4'hF, 40000);
    reg_expect(REG_STATUS, 32'h0000_F000, 32'h0, "output switches complete");
    if (port_channel[0] != 1 || port_channel[2] != 3)
      fail("outputs 0 and 2 did not attach to their new channels");
    core_reset(6);
    wait_cycles(10);

    // a select written to an idle channel old_value the sof; a shared input; an unselected input
    for (int ch = 0; ch < 4; ch++)
      load_table(ch, 3);
    all_outputs_straight();
    a = random_peaking(scaled_config(32, 6, 1, 1, 1, 1, 0, 1'b0));
    configure(0, a);
    b = a;
    b.ctrl[5:4] = 2'd2;
    configure(0, b);
    c[1] = random_peaking(scaled_config(32, 6, 1, 2, 1, 1, 2, 1'b0));
    c[2] = random_peaking(scaled_config(32, 6, 2, 1, 1, 2, 2, 1'b0));
    configure(1, c[1]);
    configure(2, c[2]);
    sink_ready_percent[1] = 40;
    sink_ready_percent[2] = 70;
    for (int f = 0; f < 3; f++) begin
      frame = new_frame(2, 0, 32, 6, 1);
      push_frame(frame, 1'b0);
      unused = expect_input(0, b, frame);
      unused = expect_input(1, c[1], frame);
      unused = expect_input(2, c[2], frame);
    end
    taken = source_accepted[1];
    frame = new_frame(1, 0, 32, 6, 0);
    push_frame(frame, 1'b0);
    wait_complete(4'h7, 4'h4, 40000);
    if (source_accepted[1] != taken)
      fail($sformatf("input 1 gave %0d pixels with no channel selecting it",
                     source_accepted[1] - taken));
    source_flush[1] = 1'b1;
    set_rates(0, 100);
  endtask

  // Resets alone, together, at minimum length, in mid-traffic and inside register transfers (R6)
  task automatic reset_during_transfer(bit write, bit core, int offset, logic [15:0] address,
                                       logic [31:0] old_value, logic [31:0] value);
    logic [31:0] data;
    bit completed;
    fork
      reg_access(write, address, value, 1'b0, data, completed);
      begin
        if (core) begin
          @(posedge reg_req);
          repeat (offset) @(posedge clk_core);
          #(core_period_ns * 0.3);
          rst_core_n = 1'b0;
          repeat (4) @(posedge clk_core);
          #(core_period_ns * 0.3);
          rst_core_n = 1'b1;
        end else begin
          @(posedge reg_req);
          repeat (offset) @(posedge clk_reg);
          #(reg_period_ns * 0.3);
          rst_reg_n = 1'b0;
          reg_req <= 1'b0;
          repeat (4) @(posedge clk_reg);
          #(reg_period_ns * 0.3);
          rst_reg_n = 1'b1;
        end
      end
    join
    repeat (3) @(posedge clk_reg);
    if (!write && completed && data != old_value && !(core && data == 32'h0))
      fail($sformatf("read with a %s reset %0d cycles in returned 0x%08h, expected 0x%08h",
                     core ? "core" : "register-port", offset, data, old_value));
    reg_read_word(address, data);
    if (write && data != value && data != old_value && !(core && data == 32'h0))
      fail($sformatf("write with a %s reset %0d cycles in left 0x%08h, neither 0x%08h nor 0x%08h",
                     core ? "core" : "register-port", offset, data, old_value, value));
    if (write && !core && completed && data != value)
      fail($sformatf("acknowledged write with a register-port reset %0d cycles in was lost",
                     offset));
    if (!write && data != (core ? 32'h0 : old_value) && data != old_value)
      fail($sformatf("read with a %s reset %0d cycles in changed the register to 0x%08h",
                     core ? "core" : "register-port", offset, data));
  endtask

  task automatic test_resets();
    config_t c [4];
    coef_word_t saved [4][64];
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] other;
    bit completed;

    // the power-up reset was both resets together at their minimum lengths
    reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after the power-up reset");
    for (int ch = 0; ch < 4; ch++)
      load_table(ch, 3);
    all_outputs_straight();
    for (int ch = 0; ch < 4; ch++) begin
      c[ch] = random_config(ch, 1'(ch & 1), 24, 40, 5, 8);
      configure(ch, c[ch]);
      traffic(ch, c[ch], 1, 0);
    end
    wait_complete(4'hF, 4'hF, 30000);

    // core reset alone in mid-traffic, an access in its first cycle after
    for (int ch = 0; ch < 4; ch++)
      traffic(ch, c[ch], 3, 0);
    wait_cycles(600);
    saved = channel_coef;
    core_reset(4);
    reg_access(1'b0, REG_ID, '0, 1'b1, data, completed);
    if (!completed || data != ID_VALUE)
      fail($sformatf("first access after the core reset returned 0x%08h", data));
    reg_expect(channel_base(1) + CH_IN_SIZE, 32'hFFFF_FFFF, 32'h0, "IN_SIZE reset");
    reg_expect(channel_base(2) + CH_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL reset");
    reg_expect(REG_OUT_SEL, 32'hFFFF_FFFF, 32'h0, "OUT_SEL0 reset");
    reg_expect(REG_STATUS, 32'h0000_FFF0, 32'h0, "STATUS after the core reset");
    reg_expect(REG_ERROR, 32'h0001_0FFF, 32'h0, "ERROR after the core reset");
    for (int ch = 0; ch < 4; ch++)
      for (int w = ch; w < 64; w += 21) begin
        logic [63:0] word;
        read_coefficient(ch, w, word);
        if (word != saved[ch][w])
          fail($sformatf("channel %0d word %0d lost in the core reset: 0x%016h", ch, w, word));
      end
    all_outputs_straight();
    for (int ch = 0; ch < 4; ch++) begin
      configure(ch, c[ch]);
      traffic(ch, c[ch], 2, 0);
    end
    wait_complete(4'hF, 4'hF, 30000);

    // register-port reset alone in mid-traffic, during a read, an access in its first cycle after
    for (int ch = 0; ch < 4; ch++)
      traffic(ch, c[ch], 2, 0);
    wait_cycles(300);
    fork
      reg_access(1'b0, channel_base(2) + CH_OUT_SIZE, '0, 1'b0, data, completed);
      begin
        repeat (3) @(posedge clk_reg);
        #(reg_period_ns * 0.3);
        rst_reg_n = 1'b0;
        reg_req <= 1'b0;
        repeat (4) @(posedge clk_reg);
        #(reg_period_ns * 0.3);
        rst_reg_n = 1'b1;
        reg_access(1'b0, channel_base(3) + CH_IN_SIZE, '0, 1'b1, data, completed);
        if (!completed || data != c[3].in_size)
          fail($sformatf("first access after the register-port reset returned 0x%08h", data));
      end
    join
    wait_complete(4'hF, 4'hF, 30000);
    for (int ch = 0; ch < 4; ch++) begin
      reg_expect(channel_base(ch) + CH_IN_SIZE, 32'hFFFF_FFFF, c[ch].in_size,
                 "register kept over the register-port reset");
      reg_expect(channel_base(ch) + CH_V_STEP, 32'hFFFF_FFFF, c[ch].v_step,
                 "register kept over the register-port reset");
    end

    // both together in mid-traffic at their minimum lengths
    for (int ch = 0; ch < 4; ch++)
      traffic(ch, c[ch], 2, 0);
    wait_cycles(500);
    fork
      core_reset(4);
      reg_reset(4);
    join
    reg_expect(channel_base(0) + CH_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL after both resets");
    all_outputs_straight();
    for (int ch = 0; ch < 4; ch++) begin
      configure(ch, c[ch]);
      traffic(ch, c[ch], 1, 0);
    end
    wait_complete(4'hF, 4'hF, 30000);

    // a register-port reset in each cycle of a write and of a read
    other = 32'h0000_1234;
    reg_write_word(channel_base(1) + CH_H_STEP, other);
    for (int offset = 0; offset < 16; offset++) begin
      value = {4'd0, 12'(random_below(4096)), 4'd0, 12'(random_below(4096))};
      data = {4'd0, 12'(random_below(4096)), 4'd0, 12'(random_below(4096))};
      reg_write_word(channel_base(1) + CH_OUT_SIZE, 32'h0);
      reg_write_word(channel_base(1) + CH_IN_SIZE, data);
      reset_during_transfer(1'b1, 1'b0, offset, channel_base(1) + CH_IN_SIZE, data, value);
      reset_during_transfer(1'b0, 1'b0, offset, channel_base(1) + CH_H_STEP, other, other);
      reg_expect(channel_base(1) + CH_OUT_SIZE, 32'hFFFF_FFFF, 32'h0, "neighbour register kept");
    end

    // a core reset in each core cycle of a write and of a read
    for (int offset = 0; offset < 40; offset++) begin
      value = {4'd0, 12'(random_below(4096)), 4'd0, 12'(random_below(4096))};
      reset_during_transfer(1'b1, 1'b1, offset, channel_base(2) + CH_IN_SIZE, 32'h0, value);
      reg_expect(channel_base(2) + CH_OUT_SIZE, 32'hFFFF_FFFF, 32'h0, "neighbour register clear");
      reg_write_word(channel_base(2) + CH_H_STEP, other);
      reset_during_transfer(1'b0, 1'b1, offset, channel_base(2) + CH_H_STEP, other, other);
    end

    // an access waits through a long core reset and is made after it
    fork
      begin
        @(posedge clk_core);
        #(core_period_ns * 0.3);
        rst_core_n = 1'b0;
        reset_traffic();
        repeat (80) @(posedge clk_core);
        #(core_period_ns * 0.3);
        rst_core_n = 1'b1;
      end
      begin
        repeat (10) @(posedge clk_core);
        reg_write_word(channel_base(3) + CH_PEAK, 32'h0123_0405);
      end
    join
    reg_expect(channel_base(3) + CH_PEAK, 32'hFFFF_FFFF, 32'h0123_0405, "write made after the core reset");

    // traffic after all of it
    all_outputs_straight();
    for (int ch = 0; ch < 4; ch++) begin
      configure(ch, c[ch]);
      traffic(ch, c[ch], 1, 0);
    end
    wait_complete(4'hF, 4'hF, 30000);
    reg_expect(REG_ERROR, 32'h0000_00FF, 32'h0, "no coefficient or rejection errors");
  endtask

  // Random configurations, mappings and stalls
  task automatic test_random();
    config_t c [4];
    config_t stopped;
    int order [4];
    int swap;
    int other;

    for (int ch = 0; ch < 4; ch++)
      load_table(ch, 4);
    for (int round = 0; round < 5; round++) begin
      // Every channel stops first: while one is reprogrammed, another that still
      // selects its new input would take the same frames
      for (int ch = 0; ch < 4; ch++)
        if (programmed[ch].ctrl[0]) begin
          stopped = programmed[ch];
          stopped.ctrl[0] = 1'b0;
          configure(ch, stopped);
        end
      order = '{0, 1, 2, 3};
      for (int i = 3; i > 0; i--) begin
        other = random_below(i + 1);
        swap = order[i];
        order[i] = order[other];
        order[other] = swap;
      end
      for (int k = 0; k < 4; k++) begin
        map_output(k, order[k]);
        source_gap_percent[k] = random_percent(50) ? 0 : random_below(50);
        sink_ready_percent[k] = random_percent(50) ? 100 : random_range(30, 100);
        line_gap_min[k] = 0;
        line_gap_max[k] = random_below(3);
        stream_noise[k] = random_percent(50);
      end
      if (round == 3)
        load_table(random_below(4), 3);
      for (int ch = 0; ch < 4; ch++) begin
        c[ch] = random_config(order[ch], 1'(random_below(2)), 16, 72, 4, 10);
        configure(ch, c[ch]);
      end
      for (int ch = 0; ch < 4; ch++)
        traffic(ch, c[ch], random_range(1, 2), random_below(3));
      wait_complete(4'hF, 4'hF, 80000);
    end
    set_rates(0, 100);
  endtask

  // A frame whose source line ragged_line is delta pixels longer than the width. The
  // pixels keep their raster order, so only the eol flags are out of place for the
  // channel, which cuts lines by its configuration. A longer line leaves one extra pixel
  // after the frame, and a shorter one takes the next pixel into the frame.
  task automatic push_ragged(input_frame frame, int ragged_line, int delta);
    beat_t beat;
    int index;
    int length;
    int total;
    total = frame.width * frame.height + delta;
    index = 0;
    for (int line = 0; index < total; line++) begin
      length = (line == ragged_line) ? frame.width + delta : frame.width;
      for (int column = 0; column < length && index < total; column++) begin
        beat = '0;
        beat.sof = index == 0;
        beat.eol = column == length - 1 || index == total - 1;
        beat.data = (index < frame.pixels.size()) ? frame.pixels[index] : 20'(next_random());
        beat.tag = 16'(frame.tag);
        beat.line = 12'(line);
        beat.column = 12'(column);
        source_queue[frame.port].push_back(beat);
        index++;
      end
    end
  endtask

  task automatic clean_frames(config_t c [4], int channel_mask);
    input_frame frame;
    expected_frame unused;
    for (int ch = 0; ch < 4; ch++)
      if (channel_mask[ch]) begin
        frame = new_frame(ch, 0, in_width(c[ch]), in_height(c[ch]), 1);
        push_frame(frame, 1'b0);
        unused = expect_input(ch, c[ch], frame);
      end
  endtask

  task automatic read_registers(output logic [31:0] values [$]);
    logic [15:0] global [7];
    logic [31:0] data;
    global = '{REG_ID, REG_STATUS, REG_ERROR, REG_OUT_SEL, REG_OUT_SEL + 16'h4, REG_OUT_SEL + 16'h8,
               REG_OUT_SEL + 16'hC};
    values.delete();
    foreach (global[i]) begin
      reg_read_word(global[i], data);
      values.push_back(data);
    end
    for (int ch = 0; ch < 4; ch++)
      for (int r = 0; r <= 8; r++) begin
        reg_read_word(channel_base(ch) + 16'(4 * r), data);
        values.push_back(data);
      end
  endtask

  // Input line errors on every channel, then unmapped register addresses
  task automatic test_errors();
    config_t c [4];
    config_t changed;
    input_frame frame;
    input_frame spare;
    expected_frame unused;
    logic [31:0] line_bit;
    logic [31:0] data;
    logic [31:0] first_values [$];
    logic [31:0] second_values [$];
    logic [63:0] word;
    logic [15:0] unmapped [$];
    int ragged_line;
    int horizontal [4][2];
    string length_word;
    string what;

    horizontal = '{'{1, 1}, '{3, 2}, '{1, 2}, '{2, 1}};
    for (int ch = 0; ch < 4; ch++) begin
      load_table(ch, 3);
      c[ch] = random_peaking(scaled_config(36 + ch, 6, horizontal[ch][0], horizontal[ch][1], 1, 1,
                                           ch, 1'b0));
      configure(ch, c[ch]);
    end
    all_outputs_straight();

    clean_frames(c, 4'hF);
    wait_complete(4'hF, 4'hF, 20000);
    reg_expect(REG_ERROR, 32'h0001_0FFF, 32'h0, "no error after clean frames");

    // One line longer and one shorter on each channel, in a middle line or the last one,
    // while the other channels take clean frames. For a shorter line the next frame's
    // sof pixel completes the frame, so it carries the frame's last pixel; the rest of
    // that frame has no sof and is dropped.
    for (int ch = 0; ch < 4; ch++)
      for (int delta = -1; delta <= 1; delta += 2) begin
        length_word = (delta > 0) ? "longer" : "shorter";
        what = $sformatf("channel %0d, a line %s than the width", ch, length_word);
        line_bit = 32'h100 << ch;
        ragged_line = ((delta > 0) == (ch % 2 == 0)) ? 2 : in_height(c[ch]) - 1;
        clean_frames(c, 4'hF & ~(1 << ch));
        frame = new_frame(ch, 0, in_width(c[ch]), in_height(c[ch]), 1);
        push_ragged(frame, ragged_line, delta);
        unused = expect_input(ch, c[ch], frame);
        if (delta < 0) begin
          // The bit is set while the frame waits for its last pixel. With the short line
          // last, the early eol is the only mismatch seen by then.
          wait_source_idle(ch, 20000);
          wait_cycles(40);
          reg_expect(REG_ERROR, 32'h0001_0FFF, line_bit, {what, ", before the frame completes"});
          spare = new_frame(ch, 0, in_width(c[ch]), in_height(c[ch]), 0);
          spare.pixels[0] = frame.pixels[frame.pixels.size() - 1];
          push_frame(spare, 1'b0);
        end
        clean_frames(c, 4'hF);
        wait_complete(4'hF, 4'hF, 20000);
        $display("errors: %s in line %0d", what, ragged_line);
        reg_expect(REG_ERROR, 32'h0001_0FFF, line_bit, what);

        // write one to clear: ones on the other bits and a zero leave it set
        reg_write_word(REG_ERROR, 32'hFFFF_FFFF ^ line_bit);
        reg_expect(REG_ERROR, 32'h0001_0FFF, line_bit, {what, ", after ones on the other bits"});
        reg_write_word(REG_ERROR, 32'h0);
        reg_expect(REG_ERROR, 32'h0001_0FFF, line_bit, {what, ", after a zero"});
        reg_write_word(REG_ERROR, line_bit);
        reg_expect(REG_ERROR, 32'h0001_0FFF, 32'h0, {what, ", after a one on its bit"});

        clean_frames(c, 4'hF);
        wait_complete(4'hF, 4'hF, 20000);
        reg_expect(REG_ERROR, 32'h0001_0FFF, 32'h0, {what, ", clean frames after"});
      end

    // Unmapped addresses: holes in the global page and in a channel's page, the word
    // past the last coefficient, and pages above the channels. The writes carry all
    // ones, which would commit and abort if they reached a COMMIT register.
    unmapped = '{16'h000C, 16'h0020, 16'h0FFC, 16'h1024, 16'h27FC, 16'h3A00, 16'h4FFC,
                 16'h5000, 16'h5020, 16'h8008, 16'hF004};
    read_registers(first_values);
    for (int f = 0; f < 4; f++)
      clean_frames(c, 4'hF);
    foreach (unmapped[i]) begin
      what = $sformatf("unmapped address 0x%04h", unmapped[i]);
      reg_read_word(unmapped[i], data);
      if (data != 32'h0)
        fail($sformatf("read of %s returns 0x%08h", what, data));
      reg_expect(REG_ERROR, 32'h0001_0FFF, 32'h0001_0000, {"read of ", what});
      reg_write_word(REG_ERROR, 32'h0001_0000);
      reg_expect(REG_ERROR, 32'h0001_0FFF, 32'h0, {"address error cleared after a read of ", what});
      reg_write_word(unmapped[i], 32'hFFFF_FFFF);
      reg_expect(REG_ERROR, 32'h0001_0FFF, 32'h0001_0000, {"write of ", what});
      reg_write_word(REG_ERROR, 32'hFFFE_FFFF);
      reg_expect(REG_ERROR, 32'h0001_0FFF, 32'h0001_0000, {"address error after ones on the other bits, ", what});
      reg_write_word(REG_ERROR, 32'h0001_0000);
    end
    wait_complete(4'hF, 4'hF, 40000);
    $display("errors: %0d unmapped addresses read and written during traffic", unmapped.size());
    read_registers(second_values);
    foreach (first_values[i])
      if (second_values[i] != first_values[i])
        fail($sformatf("register %0d of the map changed from 0x%08h to 0x%08h after unmapped accesses",
                       i, first_values[i], second_values[i]));

    // ID and STATUS ignore writes without an error
    reg_write_word(REG_ID, 32'hFFFF_FFFF);
    reg_write_word(REG_STATUS, 32'hFFFF_FFFF);
    reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");
    reg_expect(REG_ERROR, 32'h0001_0FFF, 32'h0, "no error after writes to ID and STATUS");

    // register and video traffic afterwards
    for (int ch = 0; ch < 4; ch++) begin
      changed = with_peaking(c[ch], 9, 3, 500, 7, 1, 6, 2);
      configure(ch, changed);
      c[ch] = changed;
      reg_expect(channel_base(ch) + CH_PEAK, 32'hFFFF_FFFF, changed.peak, "PEAK read back");
      reg_expect(channel_base(ch) + CH_PEAK_WEIGHT, 32'hFFFF_FFFF, changed.peak_weight,
                 "PEAK_WEIGHT read back");
    end
    clean_frames(c, 4'hF);
    wait_complete(4'hF, 4'hF, 20000);
    reg_expect(REG_ERROR, 32'h0001_0FFF, 32'h0, "no error at the end");

    // coefficient words unchanged
    for (int ch = 0; ch < 4; ch++) begin
      c[ch].ctrl[0] = 1'b0;
      configure(ch, c[ch]);
      for (int w = 0; w < 64; w++) begin
        read_coefficient(ch, w, word);
        if (word != channel_coef[ch][w])
          fail($sformatf("channel %0d coefficient word %0d reads 0x%016h, wrote 0x%016h", ch, w,
                         word, channel_coef[ch][w]));
      end
    end
    reg_expect(REG_ERROR, 32'h0001_0FFF, 32'h0, "no error after the coefficient reads");
  endtask

  // A direct-form set that leaves H_STEP_INV at its reset value of zero, then a transposed set.
  // The border sums run for every frame, and with a zero inverse step the left pass never moves,
  // so only its entry limit lets it end before the transposed frame needs the sums.
  task automatic test_border_limit();
    config_t direct;
    config_t down;

    for (int ch = 0; ch < 4; ch++)
      load_table(ch, 3);
    all_outputs_straight();
    for (int ch = 0; ch < 4; ch++) begin
      direct = random_peaking(scaled_config(32 + 4 * ch, 6, 3, 2, 1, 1, ch, 1'(ch & 1)));
      direct.h_step_inv = 32'h0;
      configure(ch, direct);
      traffic(ch, direct, 1, 0);
    end
    wait_complete(4'hF, 4'hF, 20000);
    for (int ch = 0; ch < 4; ch++) begin
      down = random_peaking(scaled_config(32 + 4 * ch, 6, 1, 2, 1, 1, ch, 1'(ch & 1)));
      configure(ch, down);
      traffic(ch, down, 1, 0);
    end
    wait_complete(4'hF, 4'hF, 20000);
  endtask

  // Transposed lines whose programmed output width reaches past the outputs that the input gives,
  // so that every line ends on the last entry of the line-end flush, in both stream modes
  task automatic test_line_end();
    config_t c;
    int widths [4];
    int factors [4][2];
    int step;
    int step_inverse;
    int last_position;
    int output_width;

    widths = '{32, 33, 40, 29};
    factors = '{'{1, 2}, '{3, 4}, '{1, 4}, '{2, 3}};
    for (int ch = 0; ch < 4; ch++)
      load_table(ch, 3);
    all_outputs_straight();
    for (int mode = 0; mode < 2; mode++) begin
      for (int ch = 0; ch < 4; ch++) begin
        step = (factors[ch][1] << 16) / factors[ch][0];
        step_inverse = (factors[ch][0] << 16) / factors[ch][1];
        last_position = ((widths[ch] - 1) * step_inverse) >>> 16;
        output_width = last_position + 2 + mode * ch;
        c = random_peaking(channel_config(widths[ch], 6, output_width, 6, step, step_inverse, 32'h10000,
                                          ch, 1'(mode)));
        configure(ch, c);
        if (out_width(c) != output_pixels(c, H_TAPS) + mode * ch)
          fail($sformatf("line end: channel %0d programs %0d outputs against %0d given", ch,
                         out_width(c), output_pixels(c, H_TAPS)));
        traffic(ch, c, 1, 0);
      end
      wait_complete(4'hF, 4'hF, 20000);
    end
  endtask

  // Input pauses between back-to-back frames. The drain runs one line for each output line whose
  // live tap lies below the last input line, and the next frame waits for the frame boundary, so
  // the input pauses for that many line times and at most 64 cycles more. A pause is counted from
  // a frame's last pixel to line 1 of the next, less the pixels of line 0.
  task automatic test_drain_pause();
    config_t c [4];
    input_frame frame;
    expected_frame unused;
    int width;
    int height;
    int vertical [3];
    int last_tap;
    int drain_lines;
    longint pause;

    width = 96;
    height = 8;
    vertical = '{2, 4, 1};
    for (int ch = 0; ch < 4; ch++)
      load_table(ch, 3);
    all_outputs_straight();
    foreach (vertical[round]) begin
      for (int ch = 0; ch < 4; ch++) begin
        c[ch] = random_peaking(scaled_config(width, height, 1, 1, 1, vertical[round], ch, 1'b0));
        configure(ch, c[ch]);
        source_hold[ch] = 1'b1;
        frame_pauses[ch].delete();
        for (int f = 0; f < 3; f++) begin
          frame = new_frame(ch, 0, width, height, 0);
          push_frame(frame, 1'b0);
          unused = expect_input(ch, c[ch], frame);
        end
      end
      last_tap = int'(((output_lines(c[0]) - 1) * v_step(c[0])) >>> 16) + 2;
      drain_lines = (last_tap > height - 1) ? last_tap - (height - 1) : 0;
      record_pauses = 1'b1;
      for (int ch = 0; ch < 4; ch++)
        source_hold[ch] = 1'b0;
      wait_complete(4'hF, 4'hF, 20000);
      record_pauses = 1'b0;
      for (int ch = 0; ch < 4; ch++) begin
        if (frame_pauses[ch].size() != 3) begin
          fail($sformatf("drain pause: input %0d reached line 1 of %0d frames, not 3", ch,
                         frame_pauses[ch].size()));
          continue;
        end
        for (int f = 1; f < 3; f++) begin
          pause = frame_pauses[ch][f] - longint'(width);
          $display("drain pause: vertical 1/%0d, %0d drain lines, input %0d paused %0d cycles before frame %0d",
                   vertical[round], drain_lines, ch, pause, f);
          if (pause < longint'(drain_lines * width) || pause > longint'(drain_lines * width + 64))
            fail($sformatf("drain pause: input %0d paused %0d cycles with %0d drain lines of %0d pixels",
                           ch, pause, drain_lines, width));
        end
      end
    end
  endtask

  // Reciprocal of a 16-bit fixed-point step, 2^32 / value rounded down (0), to nearest (1) or up (2)
  function automatic int reciprocal(int value, int rounding);
    longint numerator;
    longint divisor;
    numerator = 64'h1_0000_0000;
    divisor = longint'(value);
    case (rounding)
      0: return int'(numerator / divisor);
      1: return int'((2 * numerator + divisor) / (2 * divisor));
      default: return int'((numerator + divisor - 1) / divisor);
    endcase
  endfunction

  function automatic int inverse_step(int step, int rounding);
    int inverse;
    inverse = reciprocal(step, rounding);
    return (inverse > 32'h10000) ? 32'h10000 : inverse;
  endfunction

  function automatic string pair_text(config_t c);
    return $sformatf("%0d x %0d to %0d x %0d, h_step 0x%05h, h_step_inv 0x%05h, v_step 0x%05h, %s",
                     in_width(c), in_height(c), out_width(c), out_height(c), h_step(c), h_step_inv(c),
                     v_step(c), two_stream(c) ? "two streams" : "one stream");
  endfunction

  // Rate measurements
  input_frame measured_frames [4][$];

  function automatic void clear_rate_records();
    for (int k = 0; k < 4; k++) begin
      transfer_cycle[k].delete();
      transfer_sof[k].delete();
      transfer_stream[k].delete();
      idle_cycle[k].delete();
      accept_cycle[k].delete();
      measured_frames[k].delete();
    end
  endfunction

  // One frame, or one of each stream with their lines alternating from the same start, then
  // blanking cycles, as many times as asked
  task automatic blanked_traffic(int channel, config_t c, int frames, int blanking);
    input_frame first;
    input_frame second;
    expected_frame unused;
    beat_t gap;
    int port;
    port = int'(c.ctrl[5:4]);
    gap = '0;
    gap.gap = 1'b1;
    for (int f = 0; f < frames; f++) begin
      first = new_frame(port, 0, in_width(c), in_height(c), 0);
      measured_frames[port].push_back(first);
      unused = expect_input(channel, c, first);
      if (two_stream(c)) begin
        second = new_frame(port, 1, in_width(c), in_height(c), 0);
        measured_frames[port].push_back(second);
        unused = expect_input(channel, c, second);
        push_pair(first, second, 0, 1'b0);
      end else begin
        push_frame(first, 1'b0);
      end
      repeat (blanking) source_queue[port].push_back(gap);
    end
  endtask

  // Idle output cycles of a port inside each recorded output frame, from the frame's first pixel
  // to its last, per stream. Returns the number of frames.
  function automatic int check_output_gaps(int k, string what);
    longint first;
    longint last;
    longint pixels;
    longint idle;
    longint first_idle;
    int frames;
    int failed;
    int count;
    bit open;
    string failure;
    frames = 0;
    failed = 0;
    failure = "";
    count = transfer_cycle[k].size();
    for (int s = 0; s < 2; s++) begin
      open = 1'b0;
      for (int i = 0; i <= count; i++) begin
        if (i < count && int'(transfer_stream[k][i]) != s)
          continue;
        if (open && (i == count || transfer_sof[k][i])) begin
          idle = 0;
          first_idle = -1;
          foreach (idle_cycle[k][j])
            if (idle_cycle[k][j] > first && idle_cycle[k][j] < last) begin
              if (idle == 0)
                first_idle = idle_cycle[k][j];
              idle++;
            end
          $display("%s: output %0d stream %0d frame %0d, %0d pixels in %0d cycles, %0d idle",
                   what, k, s, frames, pixels, last - first + 1, idle);
          if (idle != 0 && failure == "")
            failure = $sformatf("output %0d stream %0d idle in %0d cycles between the frame's first and last pixel, first after %0d pixels of the frame",
                                k, s, idle, first_idle - first);
          failed += int'(idle != 0);
          frames++;
          open = 1'b0;
        end
        if (i == count)
          break;
        if (transfer_sof[k][i]) begin
          open = 1'b1;
          first = transfer_cycle[k][i];
          pixels = 0;
        end
        if (open) begin
          last = transfer_cycle[k][i];
          pixels++;
        end
      end
    end
    if (failed != 0)
      fail($sformatf("%s: %0d of %0d frames with idle output cycles, the first with %s", what,
                     failed, frames, failure));
    return frames;
  endfunction

  // Cycles from the first accepted input pixel of each measured frame to its last (of each pair
  // in two-stream mode), which must equal its pixels. Returns the number of frames or pairs.
  function automatic int check_input_span(int port, bit pairs, string what);
    input_frame group [$];
    longint first;
    longint last;
    longint span;
    longint pixels;
    longint previous;
    longint now;
    longint key;
    int groups;
    int failed;
    string stall;
    string failure;
    groups = 0;
    failed = 0;
    failure = "";
    for (int i = 0; i < measured_frames[port].size(); i += pairs ? 2 : 1) begin
      group.delete();
      group.push_back(measured_frames[port][i]);
      if (pairs)
        group.push_back(measured_frames[port][i + 1]);

      // accept order: each line of the first frame, then the same line of the second
      first = -1;
      previous = -1;
      last = -1;
      pixels = 0;
      stall = "";
      for (int line = 0; line < group[0].height; line++)
        foreach (group[g])
          for (int column = 0; column < group[g].width; column++) begin
            key = accept_key(group[g].tag, group[g].stream, line, column);
            if (!accept_cycle[port].exists(key)) begin
              fail($sformatf("%s: input %0d frame %0d stream %0d line %0d column %0d not recorded",
                             what, port, groups, group[g].stream, line, column));
              return groups;
            end
            now = accept_cycle[port][key];
            if (first < 0 || now < first)
              first = now;
            if (now > last)
              last = now;
            if (previous >= 0 && now != previous + 1 && stall == "")
              stall = $sformatf(", first held %0d cycles before stream %0d line %0d column %0d",
                                now - previous - 1, group[g].stream, line, column);
            previous = now;
            pixels++;
          end
      span = last - first + 1;
      $display("%s: input %0d frame %0d, %0d pixels in %0d cycles%s", what, port, groups, pixels,
               span, stall);
      if (span != pixels && failure == "")
        failure = $sformatf("frame %0d, %0d cycles for %0d pixels%s", groups, span, pixels, stall);
      failed += int'(span != pixels);
      groups++;
    end
    if (failed != 0)
      fail($sformatf("%s: input %0d held inside %0d of %0d frames, the first %s", what, port,
                     failed, groups, failure));
    return groups;
  endfunction

  // Output gaps of one round: one frame per stream on every channel, sources valid and sinks
  // ready in every cycle
  task automatic gap_round(config_t c [4], string labels [4]);
    int budget;
    int frames;
    string what;
    clear_rate_records();
    budget = 0;
    for (int ch = 0; ch < 4; ch++) begin
      configure(ch, c[ch]);
      budget += traffic_budget(c[ch], 2);
    end
    for (int k = 0; k < 4; k++)
      source_hold[k] = 1'b1;
    for (int ch = 0; ch < 4; ch++)
      blanked_traffic(ch, c[ch], 1, 0);
    record_outputs = 1'b1;
    for (int k = 0; k < 4; k++)
      source_hold[k] = 1'b0;
    wait_complete(4'hF, 4'hF, budget);
    record_outputs = 1'b0;
    for (int ch = 0; ch < 4; ch++) begin
      what = $sformatf("%s, channel %0d, %s", test_name, ch, labels[ch]);
      frames = check_output_gaps(ch, what);
      if (frames != (two_stream(c[ch]) ? 2 : 1))
        fail($sformatf("%s: %0d output frames recorded", what, frames));
    end
  endtask

  // Direct form at factors 1 to 4 with lines back to back: no idle output cycle inside a frame.
  // The output width is the count of positions up to the line's last input pixel, so no line
  // is cropped.
  task automatic test_direct_line_gap();
    config_t c [4];
    string labels [4];
    int widths [4];
    int steps [4];
    int width;
    int step;
    int height;

    for (int ch = 0; ch < 4; ch++)
      load_table(ch, 3);
    all_outputs_straight();

    // named cases, and factor 1
    widths = '{200, 64, 300, 96};
    steps = '{32'hE000, 32'hF000, 32'hC800, 32'h10000};
    for (int mode = 0; mode < 2; mode++) begin
      for (int ch = 0; ch < 4; ch++) begin
        c[ch] = channel_config(widths[ch], 6, ((widths[ch] - 1) << 16) / steps[ch] + 1, 6, steps[ch],
                               32'h10000, 32'h10000, ch, 1'(mode));
        c[ch] = with_peaking(c[ch], 0, 0, 1023, 0, 0, 0, 0);
        labels[ch] = pair_text(c[ch]);
      end
      if (out_width(c[0]) != 228 || out_width(c[1]) != 68 || out_width(c[2]) != 383)
        fail("direct line gap: the named output widths are not 228, 68 and 383");
      gap_round(c, labels);
    end

    // sweep, one stream and two streams in turn
    for (int round = 0; round < 4; round++) begin
      for (int ch = 0; ch < 4; ch++) begin
        width = random_range(16, 400);
        case (random_below(8))
          0: step = 32'h10000;
          1: step = 32'h4000;
          2: step = random_range(32'hC000, 32'hFFFF);
          default: step = random_range(32'h4000, 32'hFFFF);
        endcase
        height = 4;
        c[ch] = random_peaking(channel_config(width, height, ((width - 1) << 16) / step + 1, height,
                                              step, 32'h10000, 32'h10000, ch, 1'(round % 2)));
        labels[ch] = pair_text(c[ch]);
      end
      gap_round(c, labels);
    end
  endtask

  // Transposed form on short lines: each frame's input taken at one pixel a cycle. Single-stream
  // frames have 300 cycles of blanking, more than the drain needs. In two-stream mode the output
  // height leaves no line to the drain, which would pause the input inside the other stream's
  // frame.
  task automatic border_round(config_t c [4]);
    int budget;
    int groups;
    string what;
    clear_rate_records();
    budget = 0;
    for (int ch = 0; ch < 4; ch++) begin
      configure(ch, c[ch]);
      budget += traffic_budget(c[ch], 6) + 900;
    end
    for (int k = 0; k < 4; k++)
      source_hold[k] = 1'b1;
    for (int ch = 0; ch < 4; ch++)
      blanked_traffic(ch, c[ch], 3, 300);
    record_accepts = 1'b1;
    for (int k = 0; k < 4; k++)
      source_hold[k] = 1'b0;
    wait_complete(4'hF, 4'hF, budget);
    record_accepts = 1'b0;
    for (int ch = 0; ch < 4; ch++) begin
      what = $sformatf("%s, channel %0d, %s", test_name, ch, pair_text(c[ch]));
      groups = check_input_span(ch, two_stream(c[ch]), what);
      if (groups != 3)
        fail($sformatf("%s: %0d frames measured, not 3", what, groups));
    end
  endtask

  // Output lines whose live tap is the last input line or above
  function automatic int lines_without_drain(int height, int vertical_step);
    int lines;
    lines = 0;
    while (((longint'(lines) * vertical_step) >>> 16) + 2 <= height - 1)
      lines++;
    return lines;
  endfunction

  function automatic config_t border_config(int channel, int width, int height, int inverse,
                                            int vertical_step, int output_height, bit two_streams);
    int step;
    int last_position;
    step = reciprocal(inverse, 1);
    last_position = ((width - 1) * inverse) >>> 16;
    return channel_config(width, height, last_position + 2, output_height, step, inverse,
                          vertical_step, channel, two_streams);
  endfunction

  task automatic test_border_sum_rate();
    config_t c [4];
    int widths [8];
    int inverses [8];
    int width;
    int height;
    int inverse;
    int step;
    int vertical_step;
    int output_height;
    int last_position;
    bit two_streams;

    for (int ch = 0; ch < 4; ch++)
      load_table(ch, 3);
    all_outputs_straight();

    // named cases on 16 to 26 pixels and one of 40, in each stream mode
    widths = '{16, 16, 20, 19, 22, 25, 26, 40};
    inverses = '{32'h5A2B, 32'h5A2B, 32'h5934, 32'h66EA, 32'h434C, 32'h6124, 32'h5A2B, 32'h4000};
    for (int mode = 0; mode < 2; mode++)
      for (int half = 0; half < 2; half++) begin
        for (int ch = 0; ch < 4; ch++) begin
          width = widths[4 * half + ch];
          inverse = inverses[4 * half + ch];
          vertical_step = (half == 0 && ch == 1) ? 32'h10000 : 32'h134E5;
          output_height = (mode == 1) ? lines_without_drain(5, vertical_step)
                                      : ((vertical_step == 32'h10000) ? 5 : 4);
          c[ch] = with_peaking(border_config(ch, width, 5, inverse, vertical_step, output_height,
                                             1'(mode)), 0, 0, 1023, 0, 0, 0, 0);
        end
        if (half == 0 && (h_step(c[0]) != 32'h2D6D2 || out_width(c[0]) != 7))
          fail($sformatf("border sum rate: the named case is %s", pair_text(c[0])));
        border_round(c);
      end

    // sweep of widths 16 to 40 with reciprocal pairs
    for (int round = 0; round < 8; round++) begin
      for (int ch = 0; ch < 4; ch++) begin
        two_streams = 1'(round % 2);
        width = random_range(16, 40);
        height = random_range(4, 8);
        inverse = random_range(32'h4000, 32'hFFFF);
        step = reciprocal(inverse, random_below(3));
        vertical_step = random_percent(25) ? 32'h10000 : random_range(32'h10000, 32'h40000);
        if (two_streams)
          output_height = lines_without_drain(height, vertical_step);
        else
          output_height = random_range(1, height);
        last_position = ((width - 1) * inverse) >>> 16;
        c[ch] = random_peaking(channel_config(width, height, last_position + random_range(0, 3),
                                              output_height, step, inverse, vertical_step, ch,
                                              two_streams));
      end
      border_round(c);
    end
  endtask

  // Chroma in transposed form, where the position comes from h_step and the output count from
  // h_step_inv. One round: each channel's frames under its own set, then every frame compared
  // with the model.
  task automatic chroma_round(config_t c [4], int frames);
    int budget;
    budget = 0;
    for (int ch = 0; ch < 4; ch++) begin
      configure(ch, c[ch]);
      budget += traffic_budget(c[ch], frames);
      $display("%s: channel %0d, %s, %0d output pixels a line", test_name, ch, pair_text(c[ch]),
               output_pixels(c[ch], H_TAPS));
    end
    for (int ch = 0; ch < 4; ch++)
      traffic(ch, c[ch], frames, 0);
    wait_complete(4'hF, 4'hF, budget);
  endtask

  // Near-reciprocal pairs on 2,048-pixel lines. For these four steps the inverse rounded up is
  // the one rounded to nearest, so the second round takes the inverse rounded down.
  task automatic test_chroma_reciprocal();
    config_t c [4];
    int steps [4];
    int nearest;
    int roundings [2];

    for (int ch = 0; ch < 4; ch++)
      load_table(ch, 3);
    all_outputs_straight();
    steps = '{32'h100C6, 32'h100CD, 32'h100B6, 32'h100C2};
    roundings = '{1, 0};
    foreach (roundings[r]) begin
      for (int ch = 0; ch < 4; ch++) begin
        nearest = inverse_step(steps[ch], 1);
        if (inverse_step(steps[ch], 2) != nearest)
          fail($sformatf("chroma reciprocal: h_step 0x%05h rounds up and to nearest differently",
                         steps[ch]));
        c[ch] = with_peaking(channel_config(2048, 4, 2043, 4, steps[ch],
                                            inverse_step(steps[ch], roundings[r]), 32'h10000, ch,
                                            1'b0), 0, 0, 1023, 0, 0, 0, 0);
      end
      if (h_step_inv(c[2]) != ((r == 0) ? 32'hFF4B : 32'hFF4A))
        fail($sformatf("chroma reciprocal: h_step 0x100B6 gives h_step_inv 0x%05h", h_step_inv(c[2])));
      chroma_round(c, 1);
    end
  endtask

  // Inconsistent pairs on 16 x 4 frames, in each stream mode
  task automatic test_chroma_inconsistent();
    config_t c [4];
    int steps [4];
    int inverses [4];

    for (int ch = 0; ch < 4; ch++)
      load_table(ch, 3);
    all_outputs_straight();
    steps = '{32'h10001, 32'h20000, 32'h30000, 32'h18000};
    inverses = '{32'h10000, 32'h9000, 32'h6000, 32'hB000};
    for (int mode = 0; mode < 2; mode++) begin
      for (int ch = 0; ch < 4; ch++)
        c[ch] = with_peaking(channel_config(16, 4, 17, 4, steps[ch], inverses[ch], 32'h10000, ch,
                                            1'(mode)), 0, 0, 1023, 0, 0, 0, 0);
      chroma_round(c, 2);
    end
  endtask

  // Seeded sweep of reciprocal pairs, rounded down, to nearest or up, at widths up to the
  // limit of each stream mode
  task automatic test_chroma_sweep_reciprocal();
    config_t c [4];
    int width;
    int height;
    int step;
    int limit;
    int output_width;
    bit two_streams;

    for (int ch = 0; ch < 4; ch++)
      load_table(ch, 3);
    all_outputs_straight();
    for (int round = 0; round < 6; round++) begin
      for (int ch = 0; ch < 4; ch++) begin
        two_streams = random_percent(35);
        limit = two_streams ? 1024 : 2048;
        case (random_below(3))
          0: width = random_range(16, 64);
          1: width = random_range(65, 512);
          default: width = random_range(513, limit);
        endcase
        step = random_percent(40) ? random_range(32'h10001, 32'h10800)
                                  : random_range(32'h10001, 32'h40000);
        height = random_range(4, 5);
        output_width = int'((longint'(width) << 16) / longint'(step)) + random_range(-2, 2);
        if (output_width < 1)
          output_width = 1;
        c[ch] = random_peaking(channel_config(width, height, output_width, height, step,
                                              inverse_step(step, random_below(3)),
                                              random_range(32'h10000, 32'h18000), ch, two_streams));
      end
      chroma_round(c, 1);
    end
  endtask

  // Seeded sweep of arbitrary legal pairs on lines of 16 to 32 pixels
  task automatic test_chroma_sweep_arbitrary();
    config_t c [4];
    int width;
    int height;
    int step;
    int inverse;
    int output_width;

    for (int ch = 0; ch < 4; ch++)
      load_table(ch, 3);
    all_outputs_straight();
    for (int round = 0; round < 10; round++) begin
      for (int ch = 0; ch < 4; ch++) begin
        width = random_range(16, 32);
        height = random_range(4, 6);
        step = random_range(32'h10001, 32'h40000);
        inverse = random_range(32'h4000, 32'h10000);
        output_width = random_range(1, 2 * width);
        c[ch] = random_peaking(channel_config(width, height, output_width, height, step, inverse,
                                              random_range(32'h10000, 32'h20000), ch,
                                              1'(random_below(2))));
      end
      chroma_round(c, 2);
    end
  endtask

  // Drift over a line, in output pixels, between the chroma position, which steps by h_step, and
  // the transposed output count, which follows h_step_inv
  function automatic real chroma_drift(config_t c);
    return real'(in_width(c) - 1) * (real'(h_step_inv(c)) - 4294967296.0 / real'(h_step(c)))
           / 65536.0;
  endfunction

  // Transposed set at vertical factor 1 whose output width is the line's output count plus extra
  function automatic config_t drift_config(int channel, int width, int step, int inverse,
                                           int extra, bit two_streams);
    int count;
    count = int'((longint'(width - 1) * longint'(inverse)) >>> 16) - int'(first_tap_offset(H_TAPS))
            + 1;
    return channel_config(width, 4, count + extra, 4, step, inverse, 32'h10000, channel,
                          two_streams);
  endfunction

  // Pairs whose drift lies just inside 24 outputs either way, every pixel against the model: the
  // extreme pairs on 32-pixel lines (+23.25 and -23.25), then longer lines with the inverse moved
  // off the reciprocal until the drift is between 23 and 24
  task automatic test_chroma_drift_edge();
    config_t c [4];
    int widths [3][4];
    int steps [3][4];
    int inverses [3][4];
    int modes [3][4];
    real drift;

    widths = '{'{32, 32, 2048, 2048}, '{32, 32, 1024, 1024}, '{64, 500, 1000, 300}};
    steps = '{'{32'h40000, 32'h10001, 32'h40000, 32'h20000},
              '{32'h40000, 32'h10001, 32'h18000, 32'h2AAAB},
              '{32'h40000, 32'h30000, 32'h10001, 32'h13333}};
    inverses = '{'{32'h10000, 32'h4000, 32'h4300, 32'h7D00},
                 '{32'h10000, 32'h4000, 32'hB0A4, 32'h5A06},
                 '{32'h9FB4, 32'h4939, 32'hF9F1, 32'hE974}};
    modes = '{'{0, 0, 0, 0}, '{1, 1, 1, 1}, '{1, 0, 1, 0}};
    for (int ch = 0; ch < 4; ch++)
      load_table(ch, 3);
    all_outputs_straight();
    foreach (widths[round]) begin
      for (int ch = 0; ch < 4; ch++) begin
        c[ch] = random_peaking(drift_config(ch, widths[round][ch], steps[round][ch],
                                            inverses[round][ch], (ch == 1) ? 3 : 0,
                                            1'(modes[round][ch])));
        drift = chroma_drift(c[ch]);
        $display("%s: channel %0d, drift %0.3f outputs", test_name, ch, drift);
        if (drift < 0.0)
          drift = -drift;
        if (drift <= 23.0 || drift >= 24.0)
          fail($sformatf("%s: %s drifts %0.3f outputs, not between 23 and 24 either way",
                         test_name, pair_text(c[ch]), chroma_drift(c[ch])));
      end
      chroma_round(c, 1);
    end
  endtask

  // Pairs whose steps drift far apart over a line, 47 and 149 outputs either way. Every line must
  // follow the model on all its pixels. The frames are marked as allowed a chroma tail of zeros only
  // so that the bench counts the lines that have one, and there must be none. The frames' chroma is
  // never 0. A strict round after shows that no channel is left in a wrong state.
  task automatic test_chroma_drift_beyond();
    config_t c [4];
    int widths [4];
    int steps [4];
    int inverses [4];
    int first [2];
    int budget;
    real drift;

    widths = '{64, 64, 200, 200};
    steps = '{32'h40000, 32'h10001, 32'h40000, 32'h10001};
    inverses = '{32'h10000, 32'h4000, 32'h10000, 32'h4000};
    for (int ch = 0; ch < 4; ch++)
      load_table(ch, 3);
    all_outputs_straight();
    for (int mode = 0; mode < 2; mode++) begin
      budget = 0;
      for (int ch = 0; ch < 4; ch++) begin
        c[ch] = random_peaking(drift_config(ch, widths[ch], steps[ch], inverses[ch], 0,
                                            1'(mode)));
        drift = chroma_drift(c[ch]);
        if (drift > -40.0 && drift < 40.0)
          fail($sformatf("%s: %s drifts only %0.3f outputs", test_name, pair_text(c[ch]), drift));
        configure(ch, c[ch]);
        budget += traffic_budget(c[ch], 2);
        chroma_tail_lines[ch] = 0;
        chroma_whole_lines[ch] = 0;
        $display("%s: channel %0d, %s, drift %0.3f outputs, %0d output pixels a line", test_name,
                 ch, pair_text(c[ch]), drift, output_pixels(c[ch], H_TAPS));
      end
      for (int ch = 0; ch < 4; ch++) begin
        foreach (first[s])
          first[s] = expected[ch][s].size();
        traffic(ch, c[ch], 2, 3);
        foreach (first[s])
          for (int i = first[s]; i < expected[ch][s].size(); i++)
            expected[ch][s][i].chroma_zero_tail = 1'b1;
      end
      wait_complete(4'hF, 4'hF, budget);
      for (int ch = 0; ch < 4; ch++) begin
        $display("%s: channel %0d, %s: %0d lines with a chroma tail of zeros, %0d whole",
                 test_name, ch, two_stream(c[ch]) ? "two streams" : "one stream",
                 chroma_tail_lines[ch], chroma_whole_lines[ch]);
        if (chroma_tail_lines[ch] != 0 || chroma_whole_lines[ch] != 8 * (mode + 1))
          fail($sformatf("%s: channel %0d gave %0d lines with a chroma tail of zeros and %0d whole, not %0d whole",
                         test_name, ch, chroma_tail_lines[ch], chroma_whole_lines[ch], 8 * (mode + 1)));
      end
    end

    for (int ch = 0; ch < 4; ch++)
      c[ch] = random_peaking(drift_config(ch, 32, steps[ch % 2], inverses[ch % 2], 0, 1'(ch / 2)));
    chroma_round(c, 1);
  endtask

  // Transposed chroma where the two steps drift far apart over a line, every pixel against the
  // model: +47, +99 and +33 outputs and -57, one case on each channel. Rounds in one stream and
  // in two with their lines alternating, first with the sinks always ready and then ready half
  // the time. The frames' chroma is never 0 and neither is the model's, so an output with chroma
  // 0 is counted as an error of its own beside the scoreboard's.
  task automatic test_chroma_drift_far();
    config_t c [4];
    int widths [4];
    int steps [4];
    int inverses [4];
    int outputs [4];
    int drifts [4];
    bit two_streams;
    int ready;
    int budget;
    real drift;
    input_frame first;
    input_frame second;
    expected_frame unused;
    longint start_lines [4];
    longint start_pixels [4];
    longint start_zeros [4];
    longint want_lines;
    longint lines;
    longint pixels;
    longint zeros;

    widths = '{64, 200, 400, 300};
    steps = '{32'h40000, 32'h20000, 32'h18000, 32'h11000};
    inverses = '{32'h10000, 32'h10000, 32'hC000, 32'hC000};
    outputs = '{65, 201, 301, 226};
    drifts = '{47, 99, 33, -57};
    for (int ch = 0; ch < 4; ch++)
      load_table(ch, 6);
    all_outputs_straight();
    for (int round = 0; round < 4; round++) begin
      two_streams = 1'(round % 2);
      ready = (round < 2) ? 100 : 50;
      set_rates(0, ready);
      budget = 0;
      for (int ch = 0; ch < 4; ch++) begin
        c[ch] = with_peaking(channel_config(widths[ch], 4, outputs[ch], 4, steps[ch], inverses[ch],
                                            32'h10000, ch, two_streams), 0, 0, 1023, 0, 0, 0, 0);
        drift = chroma_drift(c[ch]);
        $display("%s: channel %0d, %s, sink ready %0d%%, drift %0.3f outputs, %0d output pixels a line",
                 test_name, ch, pair_text(c[ch]), ready, drift, output_pixels(c[ch], H_TAPS));
        if ($rtoi(drift) != drifts[ch] || output_pixels(c[ch], H_TAPS) != outputs[ch])
          fail($sformatf("%s: %s drifts %0.3f outputs with %0d pixels a line, not %0d with %0d",
                         test_name, pair_text(c[ch]), drift, output_pixels(c[ch], H_TAPS),
                         drifts[ch], outputs[ch]));
        configure(ch, c[ch]);
        budget += traffic_budget(c[ch], 2);
        start_lines[ch] = port_lines[ch];
        start_pixels[ch] = port_pixels[ch];
        start_zeros[ch] = port_zero_chroma[ch];
      end

      for (int ch = 0; ch < 4; ch++) begin
        first = new_frame(ch, 0, widths[ch], 4, 3);
        unused = expect_input(ch, c[ch], first);
        if (two_streams) begin
          second = new_frame(ch, 1, widths[ch], 4, 3);
          unused = expect_input(ch, c[ch], second);
          push_pair(first, second, 0, 1'b0);
        end else begin
          push_frame(first, 1'b0);
        end
      end
      wait_complete(4'hF, 4'hF, budget);

      // lines, pixels and chroma 0 at each port
      for (int ch = 0; ch < 4; ch++) begin
        want_lines = (two_streams ? 2 : 1) * output_lines(c[ch]);
        lines = port_lines[ch] - start_lines[ch];
        pixels = port_pixels[ch] - start_pixels[ch];
        zeros = port_zero_chroma[ch] - start_zeros[ch];
        $display("%s: channel %0d, %s: %0d lines, %0d pixels, %0d with chroma 0", test_name, ch,
                 two_streams ? "two streams" : "one stream", lines, pixels, zeros);
        if (lines != want_lines || pixels != want_lines * outputs[ch] || zeros != 0)
          fail($sformatf("%s: channel %0d, %s: %0d lines, %0d pixels and %0d with chroma 0, not %0d, %0d and none",
                         test_name, ch, pair_text(c[ch]), lines, pixels, zeros, want_lines,
                         want_lines * outputs[ch]));
      end
    end
    set_rates(0, 100);
  endtask

  // Lines of leading and following frames of one input in two-stream mode. The leading stream's
  // lines start lead lines ahead, and the two then alternate, so that two of the leading stream's
  // output lines fall between lines 0, 1 and 2 of each following frame. With a lead of 3 lines or
  // more the same holds the other way round for each later leading frame. The arrangement is
  // checked on the lines as ordered, and every following frame must have it. Returns the number
  // of frames of either stream that have it.
  function automatic int stagger_lines(input_frame leading [$], input_frame following [$],
                                       int lead, output input_frame frames [$],
                                       output int lines [$]);
    input_frame leading_frames [$];
    int leading_lines [$];
    input_frame following_frames [$];
    int following_lines [$];
    int a;
    int b;
    int zero;
    int two;
    int others;
    int between;
    int arranged;
    frames.delete();
    lines.delete();
    foreach (leading[f])
      for (int line = 0; line < leading[f].height; line++) begin
        leading_frames.push_back(leading[f]);
        leading_lines.push_back(line);
      end
    foreach (following[f])
      for (int line = 0; line < following[f].height; line++) begin
        following_frames.push_back(following[f]);
        following_lines.push_back(line);
      end
    a = 0;
    b = 0;
    while (a < leading_frames.size() || b < following_frames.size()) begin
      if (a < leading_frames.size() && (a < lead || b >= following_frames.size() || a - lead < b))
      begin
        frames.push_back(leading_frames[a]);
        lines.push_back(leading_lines[a]);
        a++;
      end else begin
        frames.push_back(following_frames[b]);
        lines.push_back(following_lines[b]);
        b++;
      end
    end

    // other-stream output lines between lines 0 and 2 of each frame
    arranged = 0;
    foreach (frames[i]) begin
      if (lines[i] != 0 || frames[i] == leading[0])
        continue;
      zero = i;
      two = -1;
      others = 0;
      between = 0;
      for (int j = zero + 1; j < frames.size() && two < 0; j++)
        if (frames[j] == frames[zero] && lines[j] == 2) begin
          two = j;
        end else if (frames[j] != frames[zero]) begin
          others++;
          between += int'(lines[j] >= 2);
        end
      if (two > 0 && others == 2 && between == 2)
        arranged++;
      else if (frames[zero].stream == following[0].stream)
        fail($sformatf("%s: stream %0d frame in%0d#%0d has %0d lines of the other stream between its lines 0 and 2, %0d of them output lines",
                       test_name, frames[zero].stream, frames[zero].port, frames[zero].tag,
                       others, between));
    end
    return arranged;
  endfunction

  // Each measured frame's input from its first accepted pixel to its last, with the other
  // stream's lines inside that span: a pixel must be taken in every cycle of it, so the source
  // is valid and the input ready throughout
  function automatic void check_frame_spans(int port, string what);
    string taken [longint];
    longint first [];
    longint last [];
    longint now;
    longint key;
    longint span;
    longint pixels;
    longint own;
    string idle;
    string failure;
    int failed;
    input_frame frame;

    first = new[measured_frames[port].size()];
    last = new[measured_frames[port].size()];
    foreach (measured_frames[port][i]) begin
      frame = measured_frames[port][i];
      first[i] = -1;
      last[i] = -1;
      for (int line = 0; line < frame.height; line++)
        for (int column = 0; column < frame.width; column++) begin
          key = accept_key(frame.tag, frame.stream, line, column);
          if (!accept_cycle[port].exists(key)) begin
            fail($sformatf("%s: input %0d stream %0d frame in%0d#%0d line %0d column %0d not recorded",
                           what, port, frame.stream, port, frame.tag, line, column));
            return;
          end
          now = accept_cycle[port][key];
          taken[now] = $sformatf("stream %0d frame in%0d#%0d line %0d column %0d", frame.stream,
                                 port, frame.tag, line, column);
          if (first[i] < 0 || now < first[i])
            first[i] = now;
          if (now > last[i])
            last[i] = now;
        end
    end

    failed = 0;
    failure = "";
    foreach (measured_frames[port][i]) begin
      frame = measured_frames[port][i];
      own = frame.width * frame.height;
      pixels = 0;
      idle = "";
      for (now = first[i]; now <= last[i]; now++)
        if (taken.exists(now))
          pixels++;
        else if (idle == "")
          idle = $sformatf(", first idle cycle after %s", taken[now - 1]);
      span = last[i] - first[i] + 1;
      $display("%s: input %0d stream %0d frame in%0d#%0d, %0d pixels and %0d of the other stream in %0d cycles%s",
               what, port, frame.stream, port, frame.tag, own, pixels - own, span, idle);
      if (span != pixels) begin
        failed++;
        if (failure == "")
          failure = $sformatf("stream %0d frame in%0d#%0d, %0d pixels in %0d cycles%s",
                              frame.stream, port, frame.tag, pixels, span, idle);
      end
    end
    if (failed != 0)
      fail($sformatf("%s: input %0d held inside %0d of %0d frames, the first %s", what, port,
                     failed, measured_frames[port].size(), failure));
  endfunction

  // One round of staggered two-stream frames on every channel, all sources released together
  task automatic hostile_round(config_t c [4], int lead [4], int leader [4], int frames);
    input_frame leading [$];
    input_frame following [$];
    input_frame ordered [$];
    int lines [$];
    expected_frame unused;
    int budget;
    int arranged;
    int port;
    clear_rate_records();
    budget = 0;
    for (int ch = 0; ch < 4; ch++) begin
      configure(ch, c[ch]);
      budget += traffic_budget(c[ch], 2 * frames) + 900;
    end
    for (int k = 0; k < 4; k++)
      source_hold[k] = 1'b1;
    for (int ch = 0; ch < 4; ch++) begin
      port = int'(c[ch].ctrl[5:4]);
      leading.delete();
      following.delete();
      for (int f = 0; f < frames; f++) begin
        leading.push_back(new_frame(port, leader[ch], in_width(c[ch]), in_height(c[ch]), 0));
        following.push_back(new_frame(port, 1 - leader[ch], in_width(c[ch]), in_height(c[ch]), 0));
        unused = expect_input(ch, c[ch], leading[f]);
        unused = expect_input(ch, c[ch], following[f]);
        measured_frames[port].push_back(leading[f]);
        measured_frames[port].push_back(following[f]);
      end
      arranged = stagger_lines(leading, following, lead[ch], ordered, lines);
      $display("%s: channel %0d, %s, stream %0d leading by %0d lines, %0d frames with two output lines of the other stream between their lines 0 and 2",
               test_name, ch, pair_text(c[ch]), leader[ch], lead[ch], arranged);
      foreach (ordered[i])
        push_part(ordered[i], lines[i], 1, 1'b1);
    end
    record_accepts = 1'b1;
    for (int k = 0; k < 4; k++)
      source_hold[k] = 1'b0;
    wait_complete(4'hF, 4'hF, budget);
    record_accepts = 1'b0;
    for (int ch = 0; ch < 4; ch++)
      check_frame_spans(int'(c[ch].ctrl[5:4]), $sformatf("%s, channel %0d", test_name, ch));
  endtask

  // Border sums of new two-stream frames while the other stream's transposed output lines, which
  // read the coefficient memory for nearly every pixel, fall between the new frame's lines 0, 1
  // and 2. The output height leaves no line to the drain, which would pause the input. Each stream
  // has one frame a round: a stream's frames back to back leave less blanking than the specification
  // asks (two line times and 64 cycles), and its next frame then waits for its boundary.
  task automatic test_border_sum_hostile();
    config_t c [4];
    int widths [4];
    int inverses [4];
    int leads [4];
    int leaders [4];
    int lead [4];
    int leader [4];
    int width;
    int height;
    int inverse;
    int step;

    for (int ch = 0; ch < 4; ch++)
      load_table(ch, 3);
    all_outputs_straight();

    // named widths at 0x4000 and 0x5A2B, each stream following and each lead of 2 and 3 lines
    widths = '{16, 17, 20, 25};
    inverses = '{32'h4000, 32'h5A2B, 32'h5A2B, 32'h4000};
    leads = '{2, 2, 3, 3};
    leaders = '{1, 0, 1, 0};
    foreach (inverses[round]) begin
      for (int ch = 0; ch < 4; ch++) begin
        c[ch] = random_peaking(border_config(ch, widths[ch], 6, inverses[round], 32'h10000,
                                             lines_without_drain(6, 32'h10000), 1'b1));
        lead[ch] = leads[round];
        leader[ch] = leaders[round];
      end
      if (round == 0 && (h_step(c[0]) != 32'h40000 || out_width(c[0]) != 5))
        fail($sformatf("%s: the named case is %s", test_name, pair_text(c[0])));
      hostile_round(c, lead, leader, 1);
    end

    // seeded widths, heights, leads and inverses from 0x4000 to 0x6000
    for (int round = 0; round < 2; round++) begin
      for (int ch = 0; ch < 4; ch++) begin
        width = random_range(16, 40);
        height = random_range(5, 8);
        inverse = random_range(32'h4000, 32'h6000);
        step = reciprocal(inverse, random_below(3));
        c[ch] = random_peaking(channel_config(width, height,
                                              (((width - 1) * inverse) >>> 16) + 2,
                                              lines_without_drain(height, 32'h10000), step,
                                              inverse, 32'h10000, ch, 1'b1));
        lead[ch] = random_range(2, height - 2);
        leader[ch] = random_below(2);
      end
      hostile_round(c, lead, leader, 1);
    end
  endtask

  // The commit write of a round starts COMMIT_START cycles after a fixed phase of clk_reg, and the
  // held source is released COMMIT_SKEW - target cycles after the write starts. The commit then
  // reaches the channel's port about target cycles after stream 0's sof there. A build with the
  // channel probe prints where each commit fell.
  localparam int COMMIT_SKEW = 7;
  localparam int COMMIT_START = 40;

  // Input waits of one commit round on a port, from the first sof to the end of both frames. A
  // wait within a drain's allowance after a frame's last pixel is excused. Returns the held cycles.
  function automatic int commit_round_holds(int port, input_frame frames [2], config_t c,
                                            int target, ref int holds_seen [$]);
    longint first_cycle [2];
    longint last_cycle [2];
    longint start;
    longint finish;
    longint allowance;
    longint line3_end;
    longint taken;
    longint now;
    longint hold_start;
    int hold_length;
    int held;
    int which [2];
    string taken_set [2];
    string text;
    string holds_text;
    beat_t beat;

    foreach (frames[s]) begin
      first_cycle[s] = accept_cycle[port][accept_key(frames[s].tag, s, 0, 0)];
      last_cycle[s] = accept_cycle[port][accept_key(frames[s].tag, s, frames[s].height - 1,
                                                    frames[s].width - 1)];
    end
    start = (first_cycle[0] < first_cycle[1]) ? first_cycle[0] : first_cycle[1];
    finish = (last_cycle[0] > last_cycle[1]) ? last_cycle[0] : last_cycle[1];
    allowance = longint'(output_lines(c) - lines_without_drain(in_height(c), v_step(c)))
                * in_width(c) + 64;

    // stream 1 from its sof to the end of its line 3, with the stream-0 pixels taken between
    line3_end = accept_cycle[port][accept_key(frames[1].tag, 1, 3, frames[1].width - 1)];
    taken = 0;
    foreach (accept_cycle[port][key]) begin
      now = accept_cycle[port][key];
      if (now >= first_cycle[1] && now <= line3_end)
        taken++;
    end

    // holds, as runs of waiting cycles
    held = 0;
    holds_text = "";
    hold_length = 0;
    for (int i = 0; i <= wait_cycle[port].size(); i++) begin
      if (i < wait_cycle[port].size()) begin
        now = wait_cycle[port][i];
        if (now <= start || now > finish)
          continue;
        if ((now > last_cycle[0] && now <= last_cycle[0] + allowance)
            || (now > last_cycle[1] && now <= last_cycle[1] + allowance))
          continue;
        held++;
        if (hold_length != 0 && now == hold_start + hold_length) begin
          hold_length++;
          continue;
        end
      end
      if (hold_length != 0) begin
        holds_seen.push_back(hold_length);
        if (holds_text != "")
          holds_text = {holds_text, "; "};
        holds_text = {holds_text,
                      $sformatf("%0d cycles at stream %0d line %0d column %0d, %0d cycles after stream 1's sof",
                                hold_length, beat.owner, beat.line, beat.column,
                                hold_start - first_cycle[1])};
      end
      if (i < wait_cycle[port].size()) begin
        hold_start = now;
        hold_length = 1;
        beat = wait_beat[port][i];
      end
    end

    // commit at the channel, and the set that each frame followed
    text = "commit not observed";
    if (probe_attached)
      text = $sformatf("commit at the channel %0d cycles after stream 0's sof and %0d after stream 1's",
                       probe_commit_cycle[port] - probe_sof_cycle[port][0],
                       probe_commit_cycle[port] - probe_sof_cycle[port][1]);
    foreach (frames[s]) begin
      which[s] = -1;
      taken_set[s] = "undelivered";
      foreach (delivered[port][i])
        if (delivered[port][i].tag == frames[s].tag) begin
          which[s] = (delivered[port][i].alternative == null) ? 1 : 0;
          taken_set[s] = (which[s] == 1) ? "new set" : "old set";
        end
    end
    $display("%s: channel %0d, %0d pixels, h_step_inv 0x%05h to 0x%05h, aimed %0d, %s; stream 0 %s, stream 1 %s; %0d cycles from stream 1's sof to the end of its line 3 for %0d pixels; held %s",
             test_name, port, in_width(c), h_step_inv(c), h_step_inv(programmed[port]), target, text,
             taken_set[0], taken_set[1], line3_end - first_cycle[1] + 1, taken,
             (held == 0) ? "nowhere" : holds_text);
    if (held != 0)
      fail($sformatf("%s: channel %0d, %0d pixels, h_step_inv 0x%05h to 0x%05h: input held %0d cycles inside the frames (%s), %s",
                     test_name, port, in_width(c), h_step_inv(c), h_step_inv(programmed[port]), held,
                     holds_text, text));

    // A stream outside a frame loads the new set at once and one inside keeps the old. Within
    // two cycles of a stream's sof at the channel either order is taken.
    if (probe_attached)
      foreach (frames[s]) begin
        now = probe_commit_cycle[port] - probe_sof_cycle[port][s];
        if ((now <= -3 && which[s] != 1) || (now >= 3 && which[s] != 0))
          fail($sformatf("%s: channel %0d, stream %0d took the %s set with the commit %0d cycles after its sof",
                         test_name, port, s, (which[s] == 1) ? "new" : "old", now));
      end
    return held;
  endfunction

  // One round: the old set loaded at idle and the new steps programmed, both streams' frames
  // queued, and the commit written so that it reaches the channel about target cycles after
  // stream 0's sof
  task automatic commit_round(int ch, config_t old_set, config_t new_set, int target,
                              ref int holds_seen [$], ref longint offsets [$]);
    input_frame frames [2];
    int lines [2];
    int delay;
    int budget;

    configure(ch, old_set);
    reg_write_word(channel_base(ch) + CH_H_STEP, new_set.h_step);
    reg_write_word(channel_base(ch) + CH_H_STEP_INV, new_set.h_step_inv);
    programmed[ch] = new_set;
    clear_rate_records();
    delivered[ch].delete();
    wait_cycle[ch].delete();
    wait_beat[ch].delete();
    probe_commit_cycle[ch] = -1;
    probe_sof_cycle[ch] = '{-1, -1};

    // stream 0's line 0, stream 1's lines 0 to 2, then one line of each in turn
    source_hold[ch] = 1'b1;
    foreach (frames[s]) begin
      frames[s] = new_frame(ch, s, in_width(old_set), in_height(old_set), 0);
      expect_either(ch, s, old_set, new_set, frames[s].pixels, ch, frames[s].tag);
    end
    push_part(frames[0], 0, 1, 1'b1);
    push_part(frames[1], 0, 3, 1'b1);
    lines = '{1, 3};
    while (lines[0] < frames[0].height || lines[1] < frames[1].height)
      foreach (frames[s])
        if (lines[s] < frames[s].height) begin
          push_part(frames[s], lines[s], 1, 1'b1);
          lines[s]++;
        end

    record_accepts = 1'b1;
    record_waits = 1'b1;
    record_delivered = 1'b1;
    // The write starts at a fixed phase of clk_reg and the source moves by whole core cycles
    delay = COMMIT_START + COMMIT_SKEW - target;
    if (delay < 0)
      delay = 0;
    @(posedge clk_reg);
    @(negedge clk_core);
    fork
      begin
        repeat (delay) @(negedge clk_core);
        source_hold[ch] = 1'b0;
      end
      begin
        repeat (COMMIT_START) @(negedge clk_core);
        commit(ch);
      end
    join
    budget = traffic_budget(old_set, 2);
    wait_complete(4'hF, 4'hF, budget);
    record_accepts = 1'b0;
    record_waits = 1'b0;
    record_delivered = 1'b0;
    void'(commit_round_holds(ch, frames, old_set, target, holds_seen));
    if (probe_attached)
      offsets.push_back(probe_commit_cycle[ch] - probe_sof_cycle[ch][0]);
  endtask

  // Border sums when a commit changes the inverse step between the two streams' frame starts.
  // Stream 0's frame keeps the old set, stream 1 loads the new one at once, and its border pass
  // must still be ready by its first output line. The input is offered in every cycle, so no
  // pixel may wait between the first sof and the end of both frames but in a drain.
  task automatic test_border_sum_commit();
    config_t old_set;
    config_t new_set;
    int holds_seen [$];
    longint offsets [$];
    int width;
    int inverse;
    int new_inverse;
    int rounds;
    int longest;
    longint low;
    longint high;

    for (int ch = 0; ch < 4; ch++)
      load_table(ch, 3);
    all_outputs_straight();

    // directed case, the commit swept over stream 1's frame start
    rounds = 0;
    for (int target = -2; target <= 32; target++) begin
      old_set = random_peaking(channel_config(17, 8, 7, 8, 32'h40000, 32'h4000, 32'h10000, 0,
                                              1'b1));
      new_set = old_set;
      new_set.h_step = 32'h3F4E1;
      new_set.h_step_inv = 32'h40B3;
      commit_round(0, old_set, new_set, target, holds_seen, offsets);
      rounds++;
    end

    // widths 16 to 20 in turn, seeded inverse steps and commit times, on every channel
    for (int round = 0; round < 40; round++) begin
      width = 16 + round % 5;
      inverse = random_range(32'h4000, 32'h4800);
      do
        new_inverse = random_range(32'h4000, 32'h4800);
      while (new_inverse == inverse);
      old_set = random_peaking(channel_config(width, 8, 7, 8, reciprocal(inverse, random_below(3)),
                                              inverse, 32'h10000, round % 4, 1'b1));
      new_set = old_set;
      new_set.h_step = reciprocal(new_inverse, random_below(3));
      new_set.h_step_inv = new_inverse;
      commit_round(round % 4, old_set, new_set, random_range(0, 30), holds_seen, offsets);
      rounds++;
    end

    // what the sweep covered
    longest = 0;
    foreach (holds_seen[i])
      if (holds_seen[i] > longest)
        longest = holds_seen[i];
    $display("%s: %0d rounds, %0d holds, the longest %0d cycles", test_name, rounds,
             holds_seen.size(), longest);
    if (probe_attached) begin
      low = offsets[0];
      high = offsets[0];
      foreach (offsets[i]) begin
        if (offsets[i] < low)
          low = offsets[i];
        if (offsets[i] > high)
          high = offsets[i];
      end
      $display("%s: commits reached the channel %0d to %0d cycles after stream 0's sof", test_name,
               low, high);
    end
  endtask

  // Register values outside the limits: inverse steps of 0, 1 and 0x1FFFF against steps of 0x40000
  // and 0x10001, and steps above 0x40000, in both stream modes. Their pixels are not checked, but
  // every frame must be taken whole, give the lines and pixels of the specification's count and
  // leave its channel idle. Lines wider than the input can count never end, so that frame is
  // aborted. After each round a transposed frame within the limits must match the model.
  task automatic test_limits_recovery();
    config_t c [4];
    config_t normal;
    int steps [8];
    int inverses [8];
    int index;
    bit two_streams;
    longint start_pixels [4];
    longint start_lines [4];
    longint want_pixels [4];
    longint want_lines [4];
    int budget;
    int waited;
    bit done;
    input_frame first;
    input_frame second;
    expected_frame unused;

    steps = '{32'h40000, 32'h40000, 32'h40000, 32'h10001, 32'h10001, 32'h10001, 32'h7FFFF, 32'h50000};
    inverses = '{32'h0, 32'h1, 32'h1FFFF, 32'h0, 32'h1, 32'h1FFFF, 32'h2000, 32'h1FFFF};
    for (int ch = 0; ch < 4; ch++)
      load_table(ch, 3);
    all_outputs_straight();
    for (int round = 0; round < 5; round++) begin
      budget = 0;
      two_streams = round >= 2 && round < 4;
      for (int ch = 0; ch < 4; ch++) begin
        index = 4 * (round & 1) + ch;
        if (round == 4)
          c[ch] = channel_config(3000, 4, 100, 4, 32'h10001, 32'h10000, 32'h10000, ch, 1'b0);
        else
          c[ch] = channel_config(two_streams ? 40 : 64, 6, 300, 6, steps[index], inverses[index],
                                 32'h10000, ch, two_streams);
        configure(ch, c[ch]);
        port_checked[ch] = 1'b0;
        start_pixels[ch] = port_pixels[ch];
        start_lines[ch] = port_lines[ch];
        want_lines[ch] = (round == 4) ? 0 : (two_streams ? 2 : 1) * output_lines(c[ch]);
        want_pixels[ch] = want_lines[ch] * output_pixels(c[ch], H_TAPS);
        budget += traffic_budget(c[ch], 2);
        $display("%s: channel %0d, %s, %0d lines of %0d pixels", test_name, ch, pair_text(c[ch]),
                 want_lines[ch], output_pixels(c[ch], H_TAPS));
      end
      for (int ch = 0; ch < 4; ch++) begin
        first = new_frame(ch, 0, in_width(c[ch]), in_height(c[ch]), 0);
        if (two_streams) begin
          second = new_frame(ch, 1, in_width(c[ch]), in_height(c[ch]), 0);
          push_pair(first, second, random_below(3), random_percent(50));
        end else begin
          push_frame(first, 1'b0);
        end
      end

      // every frame taken and delivered
      waited = 0;
      do begin
        @(posedge clk_core);
        done = 1'b1;
        for (int ch = 0; ch < 4; ch++)
          if (!source_idle(ch) || port_pixels[ch] - start_pixels[ch] < want_pixels[ch]
              || port_lines[ch] - start_lines[ch] < want_lines[ch])
            done = 1'b0;
        waited++;
      end while (!done && waited <= budget);
      wait_cycles(200);
      for (int ch = 0; ch < 4; ch++) begin
        $display("%s: channel %0d left %0d beats untaken and gave %0d lines, %0d pixels",
                 test_name, ch, source_queue[ch].size(), port_lines[ch] - start_lines[ch],
                 port_pixels[ch] - start_pixels[ch]);
        if (!source_idle(ch) || port_pixels[ch] - start_pixels[ch] != want_pixels[ch]
            || port_lines[ch] - start_lines[ch] != want_lines[ch])
          fail($sformatf("%s: channel %0d, %s: %0d beats not taken, %0d lines and %0d pixels out, not %0d and %0d",
                         test_name, ch, pair_text(c[ch]), source_queue[ch].size(),
                         port_lines[ch] - start_lines[ch], port_pixels[ch] - start_pixels[ch],
                         want_lines[ch], want_pixels[ch]));
        if (round == 4) begin
          reg_expect(channel_base(ch) + CH_COMMIT, 32'h100, 32'h0, "busy in a frame that never ends");
          reg_write_word(channel_base(ch) + CH_COMMIT, 32'h2);
          wait_cycles(50);
        end
        reg_expect(channel_base(ch) + CH_COMMIT, 32'h100, 32'h100, "idle after the frame");
      end

      // a frame within the limits
      budget = 0;
      for (int ch = 0; ch < 4; ch++) begin
        normal = random_peaking(scaled_config(48, 6, 1, 2, 1, 1, ch, two_streams));
        configure(ch, normal);
        port_checked[ch] = 1'b1;
        map_output(ch, ch);
        traffic(ch, normal, 1, 0);
        budget += traffic_budget(normal, 1);
      end
      wait_complete(4'hF, 4'hF, budget);
    end
  endtask

  // A stream's first output line while the other stream's output line keeps the coefficient memory
  // busy. Stream 1 ends a frame on vertical phase 16. Then stream 0's line 2 gives 512 outputs at
  // h_step 0x5555, whose phases are 0 only at the line's first output, and stream 1's next frame
  // follows that line at the input. The sink stops in the line's last outputs while stream 1's
  // lines 0 and 1, which give no output, enter the channel, so the phase-0 word of stream 1's first
  // output line can be read only after the sink moves again.
  localparam int WORD_STALL_WIDTH = 128;
  localparam int WORD_STALL_CYCLES = 700;
  longint word_stall_end [4];
  input_frame word_stall_next [4];

  task automatic word_stall_round(int ch, config_t c, int stall_after);
    input_frame next;
    input_frame first;
    input_frame lead;
    expected_frame unused;
    longint start_pixels;

    // stream 1 alone, its last output line on phase 16
    first = new_frame(ch, 1, in_width(c), in_height(c), 0);
    push_frame(first, 1'b1);
    unused = expect_input(ch, c, first);
    wait_complete(4'(1 << ch), 4'(1 << ch), traffic_budget(c, 1));

    // stream 0's lines 0 to 2, stream 1's lines 0 to 2, then a line of each in turn
    lead = new_frame(ch, 0, in_width(c), in_height(c), 0);
    next = new_frame(ch, 1, in_width(c), in_height(c), 0);
    word_stall_next[ch] = next;
    unused = expect_input(ch, c, lead);
    unused = expect_input(ch, c, next);
    push_part(lead, 0, 3, 1'b1);
    push_part(next, 0, 3, 1'b1);
    for (int line = 3; line < in_height(c); line++) begin
      push_part(lead, line, 1, 1'b1);
      push_part(next, line, 1, 1'b1);
    end

    // stop the sink in the tail of stream 0's first output line
    start_pixels = port_pixels[ch];
    while (port_pixels[ch] - start_pixels < longint'(stall_after))
      @(posedge clk_core);
    sink_ready_percent[ch] = 0;
    wait_cycles(WORD_STALL_CYCLES);
    word_stall_end[ch] = cycle;
    sink_ready_percent[ch] = 100;
  endtask

  task automatic test_vertical_word_stall();
    config_t c [4];
    longint line1_end;
    int stall_after;
    int budget;

    for (int ch = 0; ch < 4; ch++) begin
      load_table(ch, 3);
      c[ch] = random_peaking(channel_config(WORD_STALL_WIDTH, 8, 4 * WORD_STALL_WIDTH,
                                            lines_without_drain(8, 32'h18000), 32'h5555, 32'h10000,
                                            32'h18000, ch, 1'b1));
      configure(ch, c[ch]);
    end
    all_outputs_straight();

    // the line's last pixel sits at output 381, so 400 outputs out leaves about 110 to go
    stall_after = 400;
    record_accepts = 1'b1;
    budget = 0;
    for (int ch = 0; ch < 4; ch++)
      budget += 3 * traffic_budget(c[ch], 1) + WORD_STALL_CYCLES;
    fork
      word_stall_round(0, c[0], stall_after);
      word_stall_round(1, c[1], stall_after);
      word_stall_round(2, c[2], stall_after);
      word_stall_round(3, c[3], stall_after);
    join
    wait_complete(4'hF, 4'hF, budget);
    record_accepts = 1'b0;

    // the case holds only if stream 1's line 1 was taken while the sink stood still
    for (int ch = 0; ch < 4; ch++) begin
      line1_end = accept_cycle[ch][accept_key(word_stall_next[ch].tag, 1, 1, WORD_STALL_WIDTH - 1)];
      $display("%s: channel %0d, %s, stream 1's line 1 taken %0d cycles before the sink moved again",
               test_name, ch, pair_text(c[ch]), word_stall_end[ch] - line1_end);
      if (line1_end >= word_stall_end[ch])
        fail($sformatf("%s: channel %0d: stream 1's line 1 was not taken while the sink stood still",
                       test_name, ch));
    end
  endtask

  // Transposed chroma across a change of h_step between frames. A frame at 0x18000 with two outputs
  // a line ends its odd outputs on sample column 3, and the next frame, at 0x30000, starts them on
  // column 3 with weight 0, so its first line's output 1 is that column of its own lines alone.
  task automatic test_chroma_step_change();
    config_t first [4];
    config_t second [4];
    int width;
    int inverse;
    int budget;

    width = 16;
    for (int ch = 0; ch < 4; ch++)
      load_table(ch, 3);
    all_outputs_straight();
    for (int round = 0; round < 2; round++) begin
      budget = 0;
      for (int ch = 0; ch < 4; ch++) begin
        inverse = inverse_step(32'h18000, ch % 3);
        first[ch] = random_peaking(channel_config(width, 6, 2, 6, 32'h18000, inverse, 32'h10000, ch,
                                                  round == 1));
        inverse = inverse_step(32'h30000, ch % 3);
        second[ch] = random_peaking(channel_config(width, 6, (((width - 1) * inverse) >>> 16) + 2, 6,
                                                   32'h30000, inverse, 32'h10000, ch, round == 1));
        configure(ch, first[ch]);
        traffic(ch, first[ch], 1, 3);
        budget += traffic_budget(first[ch], 2) + traffic_budget(second[ch], 2);
        $display("%s: channel %0d, %s, then %s", test_name, ch, pair_text(first[ch]),
                 pair_text(second[ch]));
      end
      wait_complete(4'hF, 4'hF, budget);
      for (int ch = 0; ch < 4; ch++) begin
        configure(ch, second[ch]);
        traffic(ch, second[ch], 1, 3);
      end
      wait_complete(4'hF, 4'hF, budget);
    end
  endtask

  // Input holds inside the frames of one line-rate round, as runs of waiting cycles of one beat,
  // each printed with the frame, line and pixel that waited at the port. The skid stages ahead of
  // the channel take a few beats of the next frame before the drain pauses the input, so the
  // longest hold of a line-0 beat within the drain's time after a frame's last pixel is the drain
  // and is allowed. Returns the number of other holds.
  function automatic int line_rate_holds(int port, input_frame frames [$], config_t c, string what);
    longint last_cycle [$];
    longint hold_start [$];
    int hold_length [$];
    beat_t hold_beat [$];
    int hold_frame [$];
    bit drain [$];
    int number [$];
    longint allowance;
    longint key;
    int longest;
    int holds;
    int pauses;
    string first_hold;
    string text;

    foreach (frames[f]) begin
      key = accept_key(frames[f].tag, frames[f].stream, frames[f].height - 1, frames[f].width - 1);
      last_cycle.push_back(accept_cycle[port].exists(key) ? accept_cycle[port][key] : -1);
      number.push_back(0);
      for (int g = 0; g < f; g++)
        number[f] += int'(frames[g].stream == frames[f].stream);
    end
    allowance = 0;
    if (output_lines(c) > lines_without_drain(in_height(c), v_step(c)))
      allowance = longint'(output_lines(c) - lines_without_drain(in_height(c), v_step(c)))
                  * in_width(c) + 64;

    // runs of waiting cycles
    foreach (wait_cycle[port][i]) begin
      if (hold_start.size() != 0 && hold_beat[$] == wait_beat[port][i]
          && wait_cycle[port][i] == hold_start[$] + hold_length[$]) begin
        hold_length[$]++;
        continue;
      end
      hold_start.push_back(wait_cycle[port][i]);
      hold_length.push_back(1);
      hold_beat.push_back(wait_beat[port][i]);
      hold_frame.push_back(-1);
      drain.push_back(1'b0);
      foreach (frames[f])
        if (frames[f].tag == int'(wait_beat[port][i].tag)
            && frames[f].stream == int'(wait_beat[port][i].owner))
          hold_frame[$] = f;
    end

    // the drain after each frame
    foreach (last_cycle[f]) begin
      longest = -1;
      foreach (hold_start[h])
        if (last_cycle[f] >= 0 && hold_beat[h].line == 0 && hold_start[h] > last_cycle[f]
            && hold_start[h] <= last_cycle[f] + allowance
            && (longest < 0 || hold_length[h] > hold_length[longest]))
          longest = h;
      if (longest >= 0)
        drain[longest] = 1'b1;
    end

    holds = 0;
    pauses = 0;
    first_hold = "";
    foreach (hold_start[h]) begin
      if (hold_frame[h] < 0) begin
        fail($sformatf("%s: input %0d held %0d cycles on a beat of no offered frame", what, port,
                       hold_length[h]));
        continue;
      end
      text = $sformatf("%0d cycles before frame %0d stream %0d line %0d pixel %0d", hold_length[h],
                       number[hold_frame[h]], hold_beat[h].owner, hold_beat[h].line,
                       hold_beat[h].column);
      $display("%s: input %0d, %s %s", what, port, drain[h] ? "drain pause of" : "held", text);
      if (drain[h]) begin
        pauses++;
      end else begin
        if (first_hold == "")
          first_hold = text;
        holds++;
      end
    end

    $display("%s: input %0d, %0d frames, %0d holds inside them, %0d drain pauses", what, port,
             frames.size(), holds, pauses);
    foreach (last_cycle[f])
      if (last_cycle[f] < 0)
        fail($sformatf("%s: input %0d, the last pixel of frame %0d stream %0d not taken", what, port,
                       number[f], frames[f].stream));
    if (holds != 0)
      fail($sformatf("%s: input %0d held %0d times inside the frames, the first %s", what, port,
                     holds, first_hold));
    return holds;
  endfunction

  // Transposed lines a little below 1:1, which the input must take at one pixel a cycle with
  // lines and frames back to back, every frame against the model. Each output width is the line's
  // output count at 5 and 6 taps. The two-stream case has no drain, so its frames follow each other
  // without any pause.
  localparam int LINE_RATE_FRAMES = 3;

  task automatic test_line_rate_taps();
    config_t c [4];
    int widths [5];
    int heights [5];
    int steps [5];
    int inverses [5];
    bit modes [5];
    input_frame frames [4][$];
    input_frame first;
    input_frame second;
    expected_frame unused;
    int index;
    int budget;
    int holds;
    int last_position;
    int output_height;
    string what;

    widths = '{19, 99, 40, 250, 37};
    heights = '{6, 6, 4, 6, 7};
    steps = '{32'h12B90, 32'h13D5A, 32'h12BBB, 32'h13E09, 32'h10F6C};
    inverses = '{32'hDAC6, 32'hCE82, 32'hDAA6, 32'hCE11, 32'hF174};
    modes = '{1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
    all_outputs_straight();
    holds = 0;
    for (int round = 0; round < 2; round++) begin

      // sets loaded into disabled, idle channels
      budget = 0;
      for (int ch = 0; ch < 4; ch++) begin
        index = 4 * round + ch;
        frames[ch].delete();
        if (index >= 5)
          continue;
        load_table(ch, 3);
        last_position = int'((longint'(widths[index] - 1) * longint'(inverses[index])) >>> 16);
        output_height = modes[index] ? lines_without_drain(heights[index], 32'h10000)
                                     : heights[index];
        c[ch] = random_peaking(channel_config(widths[index], heights[index], last_position + 3,
                                              output_height, steps[index], inverses[index],
                                              32'h10000, ch, modes[index]));
        configure(ch, c[ch]);
        budget += traffic_budget(c[ch], 2 * LINE_RATE_FRAMES);
        $display("%s: channel %0d, %s, %0d output pixels a line", test_name, ch, pair_text(c[ch]),
                 output_pixels(c[ch], H_TAPS));
      end

      // frames queued back to back, then offered in every cycle
      for (int k = 0; k < 4; k++)
        source_hold[k] = 1'b1;
      for (int ch = 0; ch < 4; ch++) begin
        if (4 * round + ch >= 5)
          continue;
        for (int f = 0; f < LINE_RATE_FRAMES; f++) begin
          first = new_frame(ch, 0, in_width(c[ch]), in_height(c[ch]), 0);
          unused = expect_input(ch, c[ch], first);
          frames[ch].push_back(first);
          if (two_stream(c[ch])) begin
            second = new_frame(ch, 1, in_width(c[ch]), in_height(c[ch]), 0);
            unused = expect_input(ch, c[ch], second);
            frames[ch].push_back(second);
            push_pair(first, second, 0, 1'b0);
          end else begin
            push_frame(first, 1'b0);
          end
        end
      end
      clear_rate_records();
      for (int k = 0; k < 4; k++) begin
        wait_cycle[k].delete();
        wait_beat[k].delete();
      end
      record_accepts = 1'b1;
      record_waits = 1'b1;
      for (int k = 0; k < 4; k++)
        source_hold[k] = 1'b0;
      wait_complete(4'hF, 4'hF, budget);
      record_accepts = 1'b0;
      record_waits = 1'b0;

      for (int ch = 0; ch < 4; ch++)
        if (frames[ch].size() != 0) begin
          what = $sformatf("%s, channel %0d, %s", test_name, ch, pair_text(c[ch]));
          holds += line_rate_holds(ch, frames[ch], c[ch], what);
        end
    end
    $display("%s: 2 rounds, 5 cases at %0d taps, %0d input holds inside the frames", test_name,
             H_TAPS, holds);
  endtask

  // An input width of 0, committed while the channel is idle between frames. The pixels are then
  // undefined, but the input must go on taking pixels, and an abort that loads a legal set must
  // leave the channel giving that set's frame exactly.
  // The bound per frame covers its 164 beats and two drain lines of 4,096 pixels, the widest line
  // that a 12-bit count can hold.
  localparam int WIDTH_ZERO_BOUND = 10000;

  task automatic test_width_zero_recovery();
    config_t legal;
    config_t zero_width;
    input_frame frame;
    expected_frame unused;
    beat_t gap;
    longint start;
    longint frames_before;
    int idle;
    int waited;

    load_table(3, 1);
    all_outputs_straight();
    legal = random_peaking(channel_config(17, 9, 10, 10, 32'h20000, 32'h8000, 32'h10000, 3, 1'b0));
    configure(3, legal);
    traffic(3, legal, 1, 0);
    wait_complete(4'h8, 4'h8, traffic_budget(legal, 1));

    // width 0 loaded between frames, then three frames of 16 pixels a line
    zero_width = legal;
    zero_width.in_size[11:0] = 12'd0;
    configure(3, zero_width);
    port_checked[3] = 1'b0;
    gap = '0;
    gap.gap = 1'b1;
    for (int f = 0; f < 3; f++) begin
      idle = random_range(0, 20);
      repeat (idle) source_queue[3].push_back(gap);
      frame = new_frame(3, 0, 16, 9, 0);
      push_frame(frame, 1'b0);
      start = cycle;
      waited = 0;
      while (!source_idle(3) && waited < WIDTH_ZERO_BOUND) begin
        @(posedge clk_core);
        waited++;
      end
      if (!source_idle(3)) begin
        fail($sformatf("%s: width-0 frame %0d, %0d beats not taken after %0d cycles", test_name, f,
                       source_queue[3].size(), WIDTH_ZERO_BOUND));
        source_flush[3] = 1'b1;
        break;
      end
      $display("%s: width-0 frame %0d queued at cycle %0d behind %0d idle cycles, taken in %0d cycles",
               test_name, f, start, idle, cycle - start);
    end
    wait_cycles(200);

    // abort and commit of the legal set in one write
    write_set(3, legal);
    reg_write_word(channel_base(3) + CH_COMMIT, 32'h3);
    wait_not_pending(3, 20);
    reg_expect(channel_base(3) + CH_COMMIT, 32'h301, 32'h300, "idle and enabled after the abort");
    wait_cycles(50);
    port_checked[3] = 1'b1;
    map_output(3, 3);
    frames_before = port_frames[3];
    traffic(3, legal, 1, 0);
    wait_complete(4'h8, 4'h8, traffic_budget(legal, 1));
    if (port_frames[3] - frames_before != 1)
      fail($sformatf("%s: %0d output frames after the abort, not 1", test_name,
                     port_frames[3] - frames_before));
  endtask

  // The next test of a run starts from both resets, as after power-up
  task automatic restart();
    for (int k = 0; k < 4; k++) begin
      programmed[k] = '0;
      source_hold[k] = 1'b0;
      port_pixels[k] = 0;
      port_frames[k] = 0;
      port_lines[k] = 0;
      port_zero_chroma[k] = 0;
    end
    latency_check = 1'b0;
    record_accepts = 1'b0;
    record_outputs = 1'b0;
    power_up();
  endtask

  // A run takes one test, or several separated by commas, which run one after another
  task automatic run_test(string names);
    string tests [$];
    int first;
    first = 0;
    for (int i = 0; i <= names.len(); i++)
      if (i == names.len() || names[i] == ",") begin
        tests.push_back(names.substr(first, i - 1));
        first = i + 1;
      end
    foreach (tests[i]) begin
      test_name = tests[i];
      if (i > 0) begin
        $display("test %s", test_name);
        restart();
      end
      case (test_name)
        "workload": test_workload();
        "unity_rate": test_unity_rate();
        "latency": test_latency();
        "geometry": test_geometry();
        "stalls": test_stalls();
        "coef": test_coef();
        "commit": test_commit();
        "switch": test_switch();
        "resets": test_resets();
        "random": test_random();
        "errors": test_errors();
        "border_limit": test_border_limit();
        "line_end": test_line_end();
        "drain_pause": test_drain_pause();
        "direct_line_gap": test_direct_line_gap();
        "border_sum_rate": test_border_sum_rate();
        "chroma_reciprocal": test_chroma_reciprocal();
        "chroma_inconsistent": test_chroma_inconsistent();
        "chroma_sweep_reciprocal": test_chroma_sweep_reciprocal();
        "chroma_sweep_arbitrary": test_chroma_sweep_arbitrary();
        "chroma_drift_edge": test_chroma_drift_edge();
        "chroma_drift_beyond": test_chroma_drift_beyond();
        "border_sum_hostile": test_border_sum_hostile();
        "limits_recovery": test_limits_recovery();
        "chroma_drift_far": test_chroma_drift_far();
        "border_sum_commit": test_border_sum_commit();
        "vertical_word_stall": test_vertical_word_stall();
        "chroma_step_change": test_chroma_step_change();
        "line_rate_taps": test_line_rate_taps();
        "width_zero_recovery": test_width_zero_recovery();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
      for (int k = 0; k < 4; k++)
        report_port(k);
    end
  endtask
