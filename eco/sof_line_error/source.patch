diff -ruN main/rtl/chan_input.sv eco_work/rtl/chan_input.sv
--- main/rtl/chan_input.sv
+++ eco_work/rtl/chan_input.sv
@@ -261,6 +261,7 @@
   end
 
   // frame events and line error
+  // An sof taken as an ordinary pixel marks a source frame that ended early.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       frame_start <= 2'd0;
@@ -271,7 +272,7 @@
         frame_start[s] <= ~flush & load_real & frame_begin & (stream == s[0]);
         input_end[s] <= ~flush & ipix_valid & ipix_ready & frame_end & (ipix_stream == s[0]);
       end
-      line_error <= ~flush & load_real & (head_eol != last_column);
+      line_error <= ~flush & load_real & ((head_eol != last_column) | (head_sof & ~frame_begin));
     end
   end
 
diff -ruN main/model/scaler_model.sv eco_work/model/scaler_model.sv
--- main/model/scaler_model.sv
+++ eco_work/model/scaler_model.sv
@@ -326,4 +326,86 @@
     end
   endfunction
 
+  // Input pixel with the flags that place it in a frame
+  typedef struct packed {
+    logic sof;
+    logic eol;
+    logic stream;
+    pixel_t data;
+  } input_pixel_t;
+
+  // Frame placement of an input sequence, from a channel outside every frame (after a reset or
+  // an abort). The geometry comes from the configuration alone. frame_of gives the frame that
+  // each pixel joins, or -1 where the pixel is dropped outside a frame, and line_error marks the
+  // pixels that raise the input line error: an eol that differs from the programmed width's, and
+  // an sof taken as an ordinary pixel. An sof that waits for its frame boundary is placed as it
+  // is finally taken, so waits are not modelled.
+  function automatic void place_input(config_t c, const ref input_pixel_t pixels [$],
+                                      ref int frame_of [], ref bit line_error [],
+                                      ref int frame_stream [$], ref bit frame_whole [$]);
+    bit line_open;
+    int line_stream;
+    longint column;
+    bit in_frame [2];
+    longint line [2];
+    int current [2];
+    int stream;
+    bit last_column;
+
+    frame_of = new[pixels.size()];
+    line_error = new[pixels.size()];
+    frame_stream.delete();
+    frame_whole.delete();
+    line_open = 1'b0;
+    line_stream = 0;
+    column = 0;
+    for (int s = 0; s < 2; s++) begin
+      in_frame[s] = 1'b0;
+      line[s] = 0;
+      current[s] = -1;
+    end
+
+    foreach (pixels[i]) begin
+      frame_of[i] = -1;
+      line_error[i] = 1'b0;
+
+      // a line belongs to the stream of its first pixel
+      if (line_open)
+        stream = line_stream;
+      else
+        stream = two_stream(c) ? int'(pixels[i].stream) : 0;
+
+      // start, take or drop
+      if (!line_open && !in_frame[stream] && pixels[i].sof) begin
+        in_frame[stream] = 1'b1;
+        line[stream] = 0;
+        current[stream] = frame_stream.size();
+        frame_stream.push_back(stream);
+        frame_whole.push_back(1'b0);
+      end else if (pixels[i].sof && (line_open || in_frame[stream])) begin
+        line_error[i] = 1'b1;
+      end
+      if (line_open || in_frame[stream]) begin
+        frame_of[i] = current[stream];
+        if (!line_open)
+          column = 0;
+        last_column = column == in_width(c) - 1;
+        if (pixels[i].eol != last_column)
+          line_error[i] = 1'b1;
+        if (last_column) begin
+          line_open = 1'b0;
+          line[stream]++;
+          if (line[stream] == in_height(c)) begin
+            in_frame[stream] = 1'b0;
+            frame_whole[current[stream]] = 1'b1;
+          end
+        end else begin
+          line_open = 1'b1;
+          line_stream = stream;
+          column++;
+        end
+      end
+    end
+  endfunction
+
 endpackage
diff -ruN main/tb/scaler_engine_tb.sv eco_work/tb/scaler_engine_tb.sv
--- main/tb/scaler_engine_tb.sv
+++ eco_work/tb/scaler_engine_tb.sv
@@ -1025,10 +1025,486 @@
     if (result[1][19:10] != 10'd23 || result[2][19:10] != 10'd23 || result[3][19:10] != 10'd31)
       fail($sformatf("model: chroma at factor 2 gives %0d %0d %0d, expected 23 23 31",
                      result[1][19:10], result[2][19:10], result[3][19:10]));
+
+    place_self_check();
+  endtask
+
+  // One input line of 16 pixels for the placement checks, luma giving the line and column
+  function automatic void model_line(ref input_pixel_t pixels [$], input int line, input bit sof,
+                                     input bit stream);
+    input_pixel_t pixel;
+    for (int column = 0; column < 16; column++) begin
+      pixel.sof = sof && column == 0;
+      pixel.eol = column == 15;
+      pixel.stream = stream;
+      pixel.data = 20'(16 * line + column);
+      pixels.push_back(pixel);
+    end
+  endfunction
+
+  function automatic int count_set(const ref bit flags []);
+    int count;
+    count = 0;
+    foreach (flags[i])
+      count += int'(flags[i]);
+    return count;
+  endfunction
+
+  function automatic string placement_text(const ref int frame_of [], const ref bit line_error [],
+                                           const ref bit frame_whole [$]);
+    string text;
+    text = "frames";
+    foreach (frame_whole[f])
+      text = {text, frame_whole[f] ? " whole" : " open"};
+    text = {text, ", errors at"};
+    foreach (line_error[i])
+      if (line_error[i])
+        text = {text, $sformatf(" %0d", i)};
+    return text;
+  endfunction
+
+  // Known answers of the frame placement, on 16 x 4 frames
+  task automatic place_self_check();
+    config_t c;
+    input_pixel_t pixels [$];
+    int frame_of [];
+    bit line_error [];
+    int frame_stream [$];
+    bit frame_whole [$];
+    int errors_seen;
+
+    // a clean frame: whole, no error
+    c = channel_config(16, 4, 16, 4, 32'h10000, 32'h10000, 32'h10000, 0, 1'b0);
+    for (int line = 0; line < 4; line++)
+      model_line(pixels, line, line == 0, 1'b0);
+    place_input(c, pixels, frame_of, line_error, frame_stream, frame_whole);
+    if (frame_whole.size() != 1 || !frame_whole[0] || count_set(line_error) != 0)
+      fail({"model: a clean frame places as ", placement_text(frame_of, line_error, frame_whole)});
+
+    // a frame one line short takes the next frame's first line, whose sof raises the error,
+    // and the rest of that frame is dropped
+    pixels.delete();
+    for (int line = 0; line < 3; line++)
+      model_line(pixels, line, line == 0, 1'b0);
+    for (int line = 0; line < 4; line++)
+      model_line(pixels, 10 + line, line == 0, 1'b0);
+    place_input(c, pixels, frame_of, line_error, frame_stream, frame_whole);
+    errors_seen = count_set(line_error);
+    if (frame_whole.size() != 1 || !frame_whole[0] || errors_seen != 1 || !line_error[48]
+        || frame_of[63] != 0 || frame_of[64] != -1 || frame_of[111] != -1)
+      fail({"model: a short frame places as ", placement_text(frame_of, line_error, frame_whole)});
+
+    // an sof inside a line is taken into the frame
+    pixels.delete();
+    for (int line = 0; line < 4; line++)
+      model_line(pixels, line, line == 0, 1'b0);
+    pixels[37].sof = 1'b1;
+    place_input(c, pixels, frame_of, line_error, frame_stream, frame_whole);
+    errors_seen = count_set(line_error);
+    if (frame_whole.size() != 1 || !frame_whole[0] || errors_seen != 1 || !line_error[37]
+        || frame_of[37] != 0)
+      fail({"model: an sof inside a line places as ", placement_text(frame_of, line_error,
+                                                                    frame_whole)});
+
+    // an early eol
+    pixels[37].sof = 1'b0;
+    pixels[20].eol = 1'b1;
+    place_input(c, pixels, frame_of, line_error, frame_stream, frame_whole);
+    errors_seen = count_set(line_error);
+    if (errors_seen != 1 || !line_error[20])
+      fail({"model: an early eol places as ", placement_text(frame_of, line_error, frame_whole)});
+
+    // two streams: stream 0 starts while stream 1 is inside its frame
+    c = channel_config(16, 4, 16, 4, 32'h10000, 32'h10000, 32'h10000, 0, 1'b1);
+    pixels.delete();
+    model_line(pixels, 0, 1'b1, 1'b1);
+    for (int line = 0; line < 4; line++) begin
+      model_line(pixels, 10 + line, line == 0, 1'b0);
+      if (line < 3)
+        model_line(pixels, 1 + line, 1'b0, 1'b1);
+    end
+    place_input(c, pixels, frame_of, line_error, frame_stream, frame_whole);
+    errors_seen = count_set(line_error);
+    if (frame_whole.size() != 2 || !frame_whole[0] || !frame_whole[1] || frame_stream[0] != 1
+        || frame_stream[1] != 0 || errors_seen != 0)
+      fail({"model: two streams place as ", placement_text(frame_of, line_error, frame_whole)});
+
+    // two streams: an sof with stream 0's flag inside a stream-1 line
+    pixels[5].sof = 1'b1;
+    pixels[5].stream = 1'b0;
+    place_input(c, pixels, frame_of, line_error, frame_stream, frame_whole);
+    errors_seen = count_set(line_error);
+    if (frame_whole.size() != 2 || frame_stream[0] != 1 || frame_of[5] != 0 || errors_seen != 1
+        || !line_error[5])
+      fail({"model: an sof of the other stream inside a line places as ",
+            placement_text(frame_of, line_error, frame_whole)});
   endtask
 
   `include "scaler_engine_tests.svh"
 
+  // Line error from sof pixels
+  //
+  // These tests log every beat that they queue on an input, and the model places the log into
+  // frames. Both the expected frames and the expected ERROR bits come from that placement. A
+  // log starts where the channel is outside every frame, after a reset or an abort.
+  input_pixel_t sent [4][$];
+  int sent_error_base [4];
+  bit sent_expected [4][int];
+
+  function automatic void forget_sent(int port);
+    sent[port].delete();
+    sent_error_base[port] = 0;
+    sent_expected[port].delete();
+  endfunction
+
+  // Queuing takes no simulation time, so every beat from position first on is new
+  function automatic void log_sent(int port, int first);
+    input_pixel_t pixel;
+    for (int i = first; i < source_queue[port].size(); i++)
+      if (!source_queue[port][i].gap) begin
+        pixel.sof = source_queue[port][i].sof;
+        pixel.eol = source_queue[port][i].eol;
+        pixel.stream = source_queue[port][i].stream;
+        pixel.data = source_queue[port][i].data;
+        sent[port].push_back(pixel);
+      end
+  endfunction
+
+  task automatic queue_lines(input_frame frame, int first, int count, bit two_streams);
+    int mark;
+    mark = source_queue[frame.port].size();
+    push_part(frame, first, count, two_streams);
+    log_sent(frame.port, mark);
+  endtask
+
+  // Lines with an sof added on one pixel, which carries the given stream flag
+  task automatic queue_lines_with_sof(input_frame frame, int first, int count, bit two_streams,
+                                      int line, int column, bit stream);
+    int mark;
+    bit placed;
+    mark = source_queue[frame.port].size();
+    push_part(frame, first, count, two_streams);
+    placed = 1'b0;
+    for (int i = mark; i < source_queue[frame.port].size(); i++)
+      if (!source_queue[frame.port][i].gap && int'(source_queue[frame.port][i].line) == line
+          && int'(source_queue[frame.port][i].column) == column) begin
+        source_queue[frame.port][i].sof = 1'b1;
+        source_queue[frame.port][i].stream = stream;
+        placed = 1'b1;
+      end
+    if (!placed)
+      fail($sformatf("no pixel at line %0d column %0d to carry an sof", line, column));
+    log_sent(frame.port, mark);
+  endtask
+
+  // Expect each whole frame that the model places on a channel's input, once
+  function automatic void expect_sent(int channel, config_t c);
+    int port;
+    int frame_of [];
+    bit line_error [];
+    int frame_stream [$];
+    bit frame_whole [$];
+    pixel_t gathered [$];
+    pixel_t pixels [];
+    expected_frame frame;
+    port = int'(c.ctrl[5:4]);
+    place_input(c, sent[port], frame_of, line_error, frame_stream, frame_whole);
+    foreach (frame_whole[f])
+      if (frame_whole[f] && !sent_expected[port].exists(f)) begin
+        gathered.delete();
+        foreach (frame_of[i])
+          if (frame_of[i] == f)
+            gathered.push_back(sent[port][i].data);
+        pixels = new[gathered.size()];
+        foreach (gathered[i])
+          pixels[i] = gathered[i];
+        frame = model_frame(channel, frame_stream[f], c, pixels, port, 0,
+                            $sformatf("in%0d placed frame %0d", port, f));
+        if (frame.width * frame.height > 0)
+          expected[channel][frame.stream].push_back(frame);
+        sent_expected[port][f] = 1'b1;
+      end
+  endfunction
+
+  // ERROR bits that the placement predicts since each input's last clear
+  function automatic logic [31:0] predicted_errors(config_t c [4]);
+    logic [31:0] word;
+    int port;
+    int frame_of [];
+    bit line_error [];
+    int frame_stream [$];
+    bit frame_whole [$];
+    word = '0;
+    for (int ch = 0; ch < 4; ch++) begin
+      port = int'(c[ch].ctrl[5:4]);
+      place_input(c[ch], sent[port], frame_of, line_error, frame_stream, frame_whole);
+      foreach (line_error[i])
+        if (line_error[i] && i >= sent_error_base[port])
+          word[8 + ch] = 1'b1;
+    end
+    return word;
+  endfunction
+
+  task automatic clear_line_errors(string what);
+    reg_write_word(REG_ERROR, 32'h0000_0F00);
+    for (int k = 0; k < 4; k++)
+      sent_error_base[k] = sent[k].size();
+    reg_expect(REG_ERROR, 32'h0001_0FFF, 32'h0, {what, ", cleared"});
+  endtask
+
+  // The case's own intent is checked against the model first, so a stimulus that the model
+  // places otherwise cannot pass unnoticed
+  task automatic check_line_errors(config_t c [4], logic [31:0] intended, string what);
+    logic [31:0] predicted;
+    predicted = predicted_errors(c);
+    if (predicted != intended)
+      fail($sformatf("%s: the model predicts ERROR 0x%08h, the case means 0x%08h", what,
+                     predicted, intended));
+    $display("%s: error bits 0x%08h expected", what, predicted);
+    reg_expect(REG_ERROR, 32'h0001_0FFF, predicted, what);
+  endtask
+
+  task automatic sof_setup(config_t c [4]);
+    for (int ch = 0; ch < 4; ch++) begin
+      load_table(ch, 3);
+      configure(ch, c[ch]);
+      forget_sent(ch);
+    end
+    all_outputs_straight();
+  endtask
+
+  // One clean frame, or one of each stream, on each listed channel
+  task automatic sof_clean(config_t c [4], int channel_mask);
+    input_frame first;
+    input_frame second;
+    int port;
+    int mark;
+    for (int ch = 0; ch < 4; ch++)
+      if (channel_mask[ch]) begin
+        port = int'(c[ch].ctrl[5:4]);
+        first = new_frame(port, 0, in_width(c[ch]), in_height(c[ch]), 1);
+        if (two_stream(c[ch])) begin
+          second = new_frame(port, 1, in_width(c[ch]), in_height(c[ch]), 1);
+          mark = source_queue[port].size();
+          push_pair(first, second, 1, 1'b0);
+          log_sent(port, mark);
+        end else begin
+          queue_lines(first, 0, in_height(c[ch]), 1'b0);
+        end
+        expect_sent(ch, c[ch]);
+      end
+  endtask
+
+  // Single-stream channels of a few widths, at factor 1 and 3/2 across
+  function automatic void single_configs(output config_t c [4]);
+    for (int ch = 0; ch < 4; ch++)
+      c[ch] = random_peaking(scaled_config(32 + 4 * ch, 6, (ch % 2 == 0) ? 1 : 3,
+                                           (ch % 2 == 0) ? 1 : 2, 1, 1, ch, 1'b0));
+  endfunction
+
+  // Start of each case: clean frames raise nothing, then the bits are cleared
+  task automatic sof_start(config_t c [4], string what);
+    sof_clean(c, 4'hF);
+    wait_complete(4'hF, 4'hF, 20000);
+    check_line_errors(c, 32'h0, {what, ", clean frames before"});
+    clear_line_errors(what);
+  endtask
+
+  // End of each case: the bit clears on a one and clean frames after raise nothing
+  task automatic sof_finish(config_t c [4], int ch, string what);
+    reg_write_word(REG_ERROR, 32'h100 << ch);
+    for (int k = 0; k < 4; k++)
+      sent_error_base[k] = sent[k].size();
+    reg_expect(REG_ERROR, 32'h0001_0FFF, 32'h0, {what, ", after a one on its bit"});
+    sof_clean(c, 4'hF);
+    wait_complete(4'hF, 4'hF, 20000);
+    check_line_errors(c, 32'h0, {what, ", clean frames after"});
+  endtask
+
+  // The sof cases share one sequence, and every step that waits is written once because the
+  // simulator inlines each call of a task. A case runs on one channel, beside clean frames on
+  // the other three.
+  //   0 sof_short_frame   single stream, a frame one line short merges with the next frame's
+  //                       first line, and the rest of that frame is dropped
+  //   1 sof_mid_line      single stream, an sof inside a line
+  //   2 sof_short_stream  two streams, a stream-1 frame one line short while stream 0 runs clean
+  //                       frames, a line of each in turn
+  //   3 sof_stream_start  two streams, an sof on a line's first pixel while the other stream is
+  //                       inside a frame starts a frame, stream 0 first and then stream 1
+  //   4 sof_stream_flag   two streams, an sof with stream 0's flag inside a stream-1 line, while
+  //                       stream 0 is outside a frame
+  //   5 sof_abort         single stream, a source that stops in mid-line, an abort, and an sof
+  //                       as the next pixel
+  function automatic int sof_case(string name);
+    string names [6];
+    names = '{"sof_short_frame", "sof_mid_line", "sof_short_stream", "sof_stream_start",
+              "sof_stream_flag", "sof_abort"};
+    foreach (names[i])
+      if (names[i] == name)
+        return i;
+    return -1;
+  endfunction
+
+  task automatic test_sof(int number);
+    config_t c [4];
+    input_frame first;
+    input_frame second;
+    input_frame third;
+    input_frame zero [3];
+    input_frame zero_frames [$];
+    int zero_lines [$];
+    input_frame one_frames [$];
+    int one_lines [$];
+    expected_frame cut;
+    int channels [6];
+    int ch;
+    int width;
+    int height;
+    int mark;
+    int frames_before;
+    logic [31:0] intended;
+    string what;
+
+    channels = '{1, 2, 3, 0, 2, 3};
+    ch = channels[number];
+    single_configs(c);
+    case (number)
+      2: c[ch] = random_peaking(scaled_config(40, 6, 3, 2, 1, 1, ch, 1'b1));
+      3: c[ch] = random_peaking(scaled_config(36, 6, 1, 2, 1, 1, ch, 1'b1));
+      4: c[ch] = random_peaking(scaled_config(44, 6, 1, 1, 1, 1, ch, 1'b1));
+      default: ;
+    endcase
+    intended = (number == 3 || number == 5) ? 32'h0 : 32'h100 << ch;
+    width = in_width(c[ch]);
+    height = in_height(c[ch]);
+    what = $sformatf("%s on channel %0d", test_name, ch);
+    sof_setup(c);
+    sof_start(c, what);
+
+    // the case's own input
+    case (number)
+      0: begin
+        first = new_frame(ch, 0, width, height, 1);
+        second = new_frame(ch, 0, width, height, 0);
+        third = new_frame(ch, 0, width, height, 1);
+        queue_lines(first, 0, height - 1, 1'b0);
+        queue_lines(second, 0, height, 1'b0);
+        queue_lines(third, 0, height, 1'b0);
+        frames_before = expected[ch][0].size();
+        expect_sent(ch, c[ch]);
+        if (expected[ch][0].size() != frames_before + 2)
+          fail($sformatf("%s: the model places %0d whole frames, not 2", what,
+                         expected[ch][0].size() - frames_before));
+      end
+      1: begin
+        first = new_frame(ch, 0, width, height, 1);
+        queue_lines_with_sof(first, 0, height, 1'b0, 2, 5, 1'b0);
+      end
+      2: begin
+        foreach (zero[f]) begin
+          zero[f] = new_frame(ch, 0, width, height, 1);
+          for (int line = 0; line < height; line++) begin
+            zero_frames.push_back(zero[f]);
+            zero_lines.push_back(line);
+          end
+        end
+        first = new_frame(ch, 1, width, height, 1);
+        second = new_frame(ch, 1, width, height, 0);
+        third = new_frame(ch, 1, width, height, 1);
+        for (int line = 0; line < 3 * height - 1; line++) begin
+          if (line < height - 1)
+            one_frames.push_back(first);
+          else if (line < 2 * height - 1)
+            one_frames.push_back(second);
+          else
+            one_frames.push_back(third);
+          one_lines.push_back((line < height - 1) ? line : (line - height + 1) % height);
+        end
+        for (int i = 0; i < zero_frames.size() || i < one_frames.size(); i++) begin
+          if (i < zero_frames.size())
+            queue_lines(zero_frames[i], zero_lines[i], 1, 1'b1);
+          if (i < one_frames.size())
+            queue_lines(one_frames[i], one_lines[i], 1, 1'b1);
+        end
+      end
+      3: begin
+        for (int order = 0; order < 2; order++) begin
+          first = new_frame(ch, 1 - order, width, height, 1);
+          second = new_frame(ch, order, width, height, 1);
+          mark = source_queue[ch].size();
+          push_pair(first, second, 2, 1'b0);
+          log_sent(ch, mark);
+        end
+      end
+      4: begin
+        first = new_frame(ch, 1, width, height, 1);
+        second = new_frame(ch, 0, width, height, 1);
+        queue_lines_with_sof(first, 0, height, 1'b1, 2, 5, 1'b0);
+        queue_lines(second, 0, height, 1'b1);
+      end
+      5: begin
+        first = new_frame(ch, 0, width, height, 0);
+        mark = source_queue[ch].size();
+        push_part(first, 0, 4, 1'b0);
+        repeat (width - 7)
+          void'(source_queue[ch].pop_back());
+        log_sent(ch, mark);
+        cut = expect_input(ch, c[ch], first);
+        cut.may_cut = 1'b1;
+        wait_source_idle(ch, 4000);
+        wait_cycles(300);
+        reg_expect(channel_base(ch) + CH_COMMIT, 32'h100, 32'h0, {what, ", busy before the abort"});
+        reg_write_word(channel_base(ch) + CH_COMMIT, 32'h2);
+        wait_cycles(50);
+        reg_expect(channel_base(ch) + CH_COMMIT, 32'h301, 32'h300,
+                   {what, ", idle after the abort"});
+        check_line_errors(c, 32'h0, {what, ", stopped and aborted"});
+        settle_cut_frames(ch);
+        forget_sent(ch);
+        second = new_frame(ch, 0, width, height, 1);
+        queue_lines(second, 0, height, 1'b0);
+      end
+      default: fail($sformatf("no sof case %0d", number));
+    endcase
+    expect_sent(ch, c[ch]);
+
+    sof_clean(c, 4'hF & ~(1 << ch));
+    wait_complete(4'hF, 4'hF, 30000);
+    check_line_errors(c, intended, what);
+    sof_finish(c, ch, what);
+  endtask
+
+  // A run takes one test, or several separated by commas. The sof tests run here and the others
+  // through the test file's own sequence, which restarts nothing for a single name.
+  task automatic run_tests(string names);
+    string tests [$];
+    int first;
+    int number;
+    first = 0;
+    for (int i = 0; i <= names.len(); i++)
+      if (i == names.len() || names[i] == ",") begin
+        tests.push_back(names.substr(first, i - 1));
+        first = i + 1;
+      end
+    foreach (tests[i]) begin
+      test_name = tests[i];
+      if (i == 0) begin
+        power_up();
+      end else begin
+        $display("test %s", test_name);
+        restart();
+      end
+      number = sof_case(test_name);
+      if (number >= 0) begin
+        test_sof(number);
+        for (int k = 0; k < 4; k++)
+          report_port(k);
+      end else begin
+        run_test(test_name);
+      end
+    end
+  endtask
+
   // Run
   initial begin
     string requested;
@@ -1063,9 +1539,11 @@
       end
     join_none
 
+    // The first power-up is made inside run_tests, not here. The simulator splits this long
+    // procedure at its top-level statements, and a fork whose join falls into the next piece
+    // does not build.
     model_self_check();
-    power_up();
-    run_test(test_name);
+    run_tests(test_name);
 
     if (errors == 0)
       $display("BENCH PASS");
diff -ruN main/designs/scaler_channel.json eco_work/designs/scaler_channel.json
--- main/designs/scaler_channel.json
+++ eco_work/designs/scaler_channel.json
@@ -57,7 +57,7 @@
       "+test=commit +seed=1",
       "+test=switch +seed=1",
       "+test=resets +seed=1",
-      "+test=errors,border_limit,line_end,drain_pause +seed=1",
+      "+test=errors,sof_short_frame,sof_mid_line,sof_short_stream,sof_stream_start,sof_stream_flag,sof_abort,border_limit,line_end,drain_pause +seed=1",
       "+test=random +seed=1",
       "+test=geometry,switch,random +seed=2"
     ],
diff -ruN main/designs/scaler_engine.json eco_work/designs/scaler_engine.json
--- main/designs/scaler_engine.json
+++ eco_work/designs/scaler_engine.json
@@ -69,7 +69,7 @@
       "+test=commit +seed=1",
       "+test=switch +seed=1",
       "+test=resets +seed=1",
-      "+test=errors,border_limit,line_end,drain_pause +seed=1",
+      "+test=errors,sof_short_frame,sof_mid_line,sof_short_stream,sof_stream_start,sof_stream_flag,sof_abort,border_limit,line_end,drain_pause +seed=1",
       "+test=random +seed=1",
       "+test=geometry,switch,random +seed=2"
     ],
