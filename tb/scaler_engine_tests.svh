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

  // The next test of a run starts from both resets, as after power-up
  task automatic restart();
    for (int k = 0; k < 4; k++) begin
      programmed[k] = '0;
      source_hold[k] = 1'b0;
      port_pixels[k] = 0;
      port_frames[k] = 0;
    end
    latency_check = 1'b0;
    record_accepts = 1'b0;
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
        default: fail($sformatf("unknown test %s", test_name));
      endcase
      for (int k = 0; k < 4; k++)
        report_port(k);
    end
  endtask
