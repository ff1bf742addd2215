// Self-checking top-level testbench of the scaling engine
`timescale 1ns / 1ps

module scaler_engine_tb;

  import scaler_model::*;
  import scaler_tb_pkg::*;
  import scaler_coefficients::*;

  // The channels' horizontal tap count, 3 unless the build defines SCALER_H_TAPS
`ifndef SCALER_H_TAPS
`define SCALER_H_TAPS 3
`endif
  localparam int H_TAPS = `SCALER_H_TAPS;
  localparam int LATENCY = (H_TAPS == 6) ? 21 : 20;
  localparam int REG_TIMEOUT = 400;

  // Clocks and resets
  real core_period_ns = 10.0;
  real reg_period_ns = 20.0;
  real reg_phase_ns = 3.3;
  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_reg_n = 1'b1;
  longint cycle = 0;
  bit monitors_on = 1'b0;

  // Video ports
  logic vin_valid [4];
  logic vin_ready [4];
  logic [19:0] vin_data [4];
  logic vin_sof [4];
  logic vin_eol [4];
  logic vin_stream [4];
  logic vout_valid [4];
  logic vout_ready [4];
  logic [19:0] vout_data [4];
  logic vout_sof [4];
  logic vout_eol [4];
  logic vout_stream [4];

  // Register port
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;

  // Scan held off
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [18:0] scan_in = '0;
  logic [18:0] scan_out;

  scaler_engine dut (
    .clk_core    (clk_core),
    .clk_reg     (clk_reg),
    .rst_core_n  (rst_core_n),
    .rst_reg_n   (rst_reg_n),
    .vin0_valid  (vin_valid[0]),
    .vin0_ready  (vin_ready[0]),
    .vin0_data   (vin_data[0]),
    .vin0_sof    (vin_sof[0]),
    .vin0_eol    (vin_eol[0]),
    .vin0_stream (vin_stream[0]),
    .vin1_valid  (vin_valid[1]),
    .vin1_ready  (vin_ready[1]),
    .vin1_data   (vin_data[1]),
    .vin1_sof    (vin_sof[1]),
    .vin1_eol    (vin_eol[1]),
    .vin1_stream (vin_stream[1]),
    .vin2_valid  (vin_valid[2]),
    .vin2_ready  (vin_ready[2]),
    .vin2_data   (vin_data[2]),
    .vin2_sof    (vin_sof[2]),
    .vin2_eol    (vin_eol[2]),
    .vin2_stream (vin_stream[2]),
    .vin3_valid  (vin_valid[3]),
    .vin3_ready  (vin_ready[3]),
    .vin3_data   (vin_data[3]),
    .vin3_sof    (vin_sof[3]),
    .vin3_eol    (vin_eol[3]),
    .vin3_stream (vin_stream[3]),
    .vout0_valid (vout_valid[0]),
    .vout0_ready (vout_ready[0]),
    .vout0_data  (vout_data[0]),
    .vout0_sof   (vout_sof[0]),
    .vout0_eol   (vout_eol[0]),
    .vout0_stream(vout_stream[0]),
    .vout1_valid (vout_valid[1]),
    .vout1_ready (vout_ready[1]),
    .vout1_data  (vout_data[1]),
    .vout1_sof   (vout_sof[1]),
    .vout1_eol   (vout_eol[1]),
    .vout1_stream(vout_stream[1]),
    .vout2_valid (vout_valid[2]),
    .vout2_ready (vout_ready[2]),
    .vout2_data  (vout_data[2]),
    .vout2_sof   (vout_sof[2]),
    .vout2_eol   (vout_eol[2]),
    .vout2_stream(vout_stream[2]),
    .vout3_valid (vout_valid[3]),
    .vout3_ready (vout_ready[3]),
    .vout3_data  (vout_data[3]),
    .vout3_sof   (vout_sof[3]),
    .vout3_eol   (vout_eol[3]),
    .vout3_stream(vout_stream[3]),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Failures
  int errors = 0;
  string test_name = "workload";
  int seed = 1;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR %0.1f ns cycle %0d [%s]: %s", $realtime, cycle, test_name, message);
    if (errors == 60) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic string pixel_text(pixel_t data, bit sof, bit eol, bit stream);
    return $sformatf("luma %0d chroma %0d sof %0b eol %0b stream %0b", data[9:0], data[19:10], sof,
                     eol, stream);
  endfunction

  always @(posedge clk_core)
    cycle <= cycle + 1;

  // Sources
  beat_t source_queue [4][$];
  beat_t source_beat [4];
  int source_gap_percent [4];
  bit source_hold [4];
  bit source_flush [4];
  bit source_continuous [4];
  longint source_accepted [4];
  longint source_last_cycle [4];
  int source_last_tag [4];
  bit record_accepts = 1'b0;
  longint accept_cycle [4][longint];
  longint source_stall_cycle [4] = '{default: -1};
  int next_tag [4];
  int line_gap_min [4];
  int line_gap_max [4];
  bit stream_noise [4];
  bit record_pauses = 1'b0;
  longint frame_pauses [4][$];
  longint source_frame_end_cycle [4];
  bit record_waits = 1'b0;
  longint wait_cycle [4][$];
  beat_t wait_beat [4][$];

  function automatic longint accept_key(int tag, int stream, int line, int column);
    return (longint'(tag) << 32) | (longint'(stream) << 28) | (longint'(line) << 14) | longint'(column);
  endfunction

  for (genvar k = 0; k < 4; k++) begin : source
    always @(posedge clk_core) begin
      beat_t beat;
      if (source_flush[k]) begin
        source_queue[k].delete();
        vin_valid[k] <= 1'b0;
        source_flush[k] <= 1'b0;
      end else begin
        if (vin_valid[k] && vin_ready[k]) begin
          source_accepted[k]++;
          // Line 0 of a frame waits for the previous frame's drain, with its first
          // pixels already in the skid stages, so continuity is judged from line 1
          if (source_continuous[k] && source_beat[k].line != 0
              && source_last_tag[k] == int'(source_beat[k].tag)
              && source_last_cycle[k] != cycle - 1)
            fail($sformatf("input %0d: line %0d column %0d taken %0d cycles after the previous pixel",
                           k, source_beat[k].line, source_beat[k].column,
                           cycle - source_last_cycle[k]));
          // The skid stages take the first pixels of a frame during the drain, so the pause is
          // judged from the previous frame's last pixel to the start of line 1
          if (source_beat[k].sof)
            source_frame_end_cycle[k] = source_last_cycle[k];
          if (record_pauses && source_beat[k].line == 1 && source_beat[k].column == 0)
            frame_pauses[k].push_back(cycle - source_frame_end_cycle[k]);
          source_last_cycle[k] = cycle;
          source_last_tag[k] = int'(source_beat[k].tag);
          if (record_accepts)
            accept_cycle[k][accept_key(int'(source_beat[k].tag), int'(source_beat[k].owner),
                                       int'(source_beat[k].line), int'(source_beat[k].column))] = cycle;
        end
        if (vin_valid[k] && !vin_ready[k])
          source_stall_cycle[k] = cycle;
        if (record_waits && vin_valid[k] && !vin_ready[k]) begin
          wait_cycle[k].push_back(cycle);
          wait_beat[k].push_back(source_beat[k]);
        end
        if (!(vin_valid[k] && !vin_ready[k])) begin
          vin_valid[k] <= 1'b0;
          if (!source_hold[k] && source_queue[k].size() != 0) begin
            if (source_queue[k][0].gap) begin
              void'(source_queue[k].pop_front());
            end else if (source_gap_percent[k] == 0 || !random_percent(source_gap_percent[k])) begin
              beat = source_queue[k].pop_front();
              source_beat[k] <= beat;
              vin_valid[k] <= 1'b1;
              vin_data[k] <= beat.data;
              vin_sof[k] <= beat.sof;
              vin_eol[k] <= beat.eol;
              vin_stream[k] <= beat.stream;
            end
          end
        end
      end
    end
  end

  function automatic bit source_idle(int k);
    return source_queue[k].size() == 0 && !vin_valid[k];
  endfunction

  // Sinks
  int sink_ready_percent [4];
  longint port_pixels [4];
  longint port_frames [4];
  longint port_lines [4];
  longint port_zero_chroma [4];
  longint port_last_cycle [4];
  bit output_waiting [4];
  logic [22:0] output_waiting_value [4];

  // Measurement window of the sustained workload
  bit window_open = 1'b0;
  longint window_pixels [4];
  longint window_idle [4];
  longint window_first_idle [4];
  int window_first_idle_position [4];

  for (genvar k = 0; k < 4; k++) begin : sink
    always @(posedge clk_core) begin
      if (window_open) begin
        if (vout_valid[k] && vout_ready[k]) begin
          window_pixels[k]++;
        end else begin
          if (window_idle[k] == 0) begin
            window_first_idle[k] = cycle;
            window_first_idle_position[k] = frame_position(k);
          end
          window_idle[k]++;
        end
      end
      if (monitors_on && rst_core_n) begin
        if (output_waiting[k] && (!vout_valid[k]
                                  || {vout_stream[k], vout_eol[k], vout_sof[k], vout_data[k]}
                                     != output_waiting_value[k]))
          fail($sformatf("output %0d dropped or changed a pixel that was waiting for ready", k));
        if (vout_valid[k] && vout_ready[k])
          check_pixel(k, vout_data[k], vout_sof[k], vout_eol[k], vout_stream[k]);
      end
      output_waiting[k] = rst_core_n && vout_valid[k] && !vout_ready[k];
      output_waiting_value[k] = {vout_stream[k], vout_eol[k], vout_sof[k], vout_data[k]};
      vout_ready[k] <= sink_ready_percent[k] >= 100 || random_percent(sink_ready_percent[k]);
    end
  end

  // Output transfers and idle cycles (sink ready, no pixel), kept for the rate tests
  bit record_outputs = 1'b0;
  longint transfer_cycle [4][$];
  bit transfer_sof [4][$];
  bit transfer_stream [4][$];
  longint idle_cycle [4][$];

  for (genvar k = 0; k < 4; k++) begin : output_record
    always @(posedge clk_core) begin
      if (record_outputs && rst_core_n) begin
        if (vout_valid[k] && vout_ready[k]) begin
          transfer_cycle[k].push_back(cycle);
          transfer_sof[k].push_back(vout_sof[k]);
          transfer_stream[k].push_back(vout_stream[k]);
        end else if (vout_ready[k]) begin
          idle_cycle[k].push_back(cycle);
        end
      end
    end
  end

  // Nothing moves while the core is in reset
  always @(posedge clk_core) begin
    if (monitors_on && !rst_core_n)
      for (int k = 0; k < 4; k++)
        if (vin_ready[k] || vout_valid[k])
          fail($sformatf("port %0d: vin_ready %0b vout_valid %0b during the core reset", k,
                         vin_ready[k], vout_valid[k]));
  end


  // Channel port events that a probe bound into the channels reports. The bench does not look
  // inside the design, and these stay unset unless a build adds the probe.
  bit probe_attached = 1'b0;
  longint probe_commit_cycle [4] = '{default: -1};
  longint probe_sof_cycle [4][2] = '{default: '{-1, -1}};

  // Register port handshake
  //
  // The requester task resumes after the edge's updates and may drop reg_req in
  // the edge where reg_ack rises, so the request is judged as it stood at the
  // edge before.
  // This block sees each edge's values before the edge updates them, so a rise
  // of reg_ack is seen one edge late and judged against the reset as it stood
  // when reg_ack was loaded.
  // An acknowledge that the core raised before its reset still passes the
  // acknowledge synchronizer, so reg_ack may rise at the first two clk_reg
  // edges of a core reset, never later.
  logic previous_ack = 1'b0;
  logic previous_req = 1'b0;
  int core_reset_edges = 0;
  int previous_core_reset_edges = 0;
  always @(posedge clk_reg) begin
    if (monitors_on) begin
      if (!rst_reg_n && reg_ack)
        fail("reg_ack high during the register-port reset");
      if (reg_ack && !previous_ack && !reg_req && !previous_req)
        fail("reg_ack rose without a request");
      if (reg_ack && !previous_ack && previous_core_reset_edges > 2)
        fail($sformatf("reg_ack rose at clk_reg edge %0d of the core reset", previous_core_reset_edges));
    end
    previous_ack <= reg_ack;
    previous_req <= reg_req;
    previous_core_reset_edges <= rst_core_n ? 0 : core_reset_edges + 1;
    core_reset_edges <= rst_core_n ? 0 : core_reset_edges + 1;
  end

  // Scoreboard
  expected_frame expected [4][2][$];
  bit port_checked [4];
  int port_channel [4];
  int port_next [4][2];
  int port_skip_until [4][2];
  int port_switch_channel [4];
  int port_switch_next [4];
  int port_switch_skip [4];
  bit port_in_frame [4][2];
  int port_position [4][2];
  expected_frame candidate [4][2][$];
  int candidate_index [4][2][$];
  bit port_mid_line [4];
  int port_line_stream [4];
  bit port_continuous [4];
  longint port_frame_cycle [4];
  bit latency_check = 1'b0;
  longint latency_min;
  longint latency_max;
  longint latency_samples;
  longint latency_stalled;
  int latency_wrong;
  int port_mismatches [4][2];
  int port_luma_mismatches [4][2];
  int port_chroma_mismatches [4][2];
  int port_chroma_zero_from [4][2];
  int chroma_tail_lines [4];
  int chroma_whole_lines [4];
  bit record_delivered = 1'b0;
  expected_frame delivered [4][$];

  function automatic void clear_mismatches(int k, int s);
    port_mismatches[k][s] = 0;
    port_luma_mismatches[k][s] = 0;
    port_chroma_mismatches[k][s] = 0;
  endfunction

  function automatic void clear_port(int k);
    for (int s = 0; s < 2; s++) begin
      clear_mismatches(k, s);
      port_next[k][s] = 0;
      port_skip_until[k][s] = 0;
      port_in_frame[k][s] = 1'b0;
      port_position[k][s] = 0;
      port_chroma_zero_from[k][s] = -1;
      candidate[k][s].delete();
      candidate_index[k][s].delete();
    end
    port_switch_channel[k] = -1;
    port_mid_line[k] = 1'b0;
  endfunction

  function automatic void start_candidates(int k, int s);
    int channel;
    int last;
    channel = port_channel[k];
    candidate[k][s].delete();
    candidate_index[k][s].delete();
    last = port_next[k][s];
    if (port_skip_until[k][s] > last)
      last = port_skip_until[k][s];
    for (int i = port_next[k][s]; i <= last && i < expected[channel][s].size(); i++) begin
      candidate[k][s].push_back(expected[channel][s][i]);
      candidate_index[k][s].push_back(i);
      if (expected[channel][s][i].alternative != null) begin
        candidate[k][s].push_back(expected[channel][s][i].alternative);
        candidate_index[k][s].push_back(i);
      end
    end
  endfunction

  function automatic bit candidate_finished(int k, int s);
    foreach (candidate[k][s][i])
      if (port_position[k][s] == candidate[k][s][i].pixels.size())
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit candidate_may_cut(int k, int s);
    foreach (candidate[k][s][i])
      if (candidate[k][s][i].may_cut)
        return 1'b1;
    return 1'b0;
  endfunction

  // In a frame that allows a chroma tail of zeros, each line follows the model up to some pixel,
  // from which on chroma is 0 and luma still follows it
  function automatic bit pixel_agrees(expected_frame frame, int position, pixel_t data,
                                      int zero_from);
    if (zero_from < 0 && frame.pixels[position] == data)
      return 1'b1;
    return frame.chroma_zero_tail && data[19:10] == 10'd0
           && frame.pixels[position][9:0] == data[9:0];
  endfunction

  function automatic void check_pixel(int k, pixel_t data, bit sof, bit eol, bit stream);
    int s;
    int position;
    int line;
    int column;
    expected_frame frame;
    expected_frame survivors [$];
    int survivor_index [$];
    bit expected_sof;
    bit expected_eol;
    longint key;
    longint delay;

    s = int'(stream);
    port_pixels[k]++;
    if (sof)
      port_frames[k]++;
    if (eol)
      port_lines[k]++;
    if (data[19:10] == 10'd0)
      port_zero_chroma[k]++;
    if (!port_checked[k]) begin
      port_last_cycle[k] = cycle;
      return;
    end

    // lines stay whole at the port
    if (port_mid_line[k] && port_line_stream[k] != s)
      fail($sformatf("output %0d: stream %0d pixel inside a line of stream %0d", k, s,
                     port_line_stream[k]));
    port_mid_line[k] = !eol;
    port_line_stream[k] = s;

    if (sof) begin
      if (port_in_frame[k][s] && !candidate_finished(k, s)) begin
        if (candidate_may_cut(k, s))
          port_next[k][s] = candidate_index[k][s][0] + 1;
        else
          fail($sformatf("output %0d stream %0d: frame %s ended after %0d of %0d pixels", k, s,
                         candidate[k][s][0].label, port_position[k][s],
                         candidate[k][s][0].pixels.size()));
      end
      if (port_switch_channel[k] >= 0) begin
        port_channel[k] = port_switch_channel[k];
        port_next[k][s] = port_switch_next[k];
        port_skip_until[k][s] = port_switch_skip[k];
        port_switch_channel[k] = -1;
      end
      start_candidates(k, s);
      clear_mismatches(k, s);
      port_in_frame[k][s] = 1'b1;
      port_position[k][s] = 0;
      port_frame_cycle[k] = cycle;
      if (candidate[k][s].size() == 0) begin
        fail($sformatf("output %0d stream %0d: unexpected frame from channel %0d (%s), next %0d, expected %0d %0d", k, s,
                       port_channel[k], pixel_text(data, sof, eol, stream), port_next[k][s], expected[port_channel[k]][0].size(), expected[port_channel[k]][1].size()));
        port_in_frame[k][s] = 1'b0;
        return;
      end
    end else begin
      if (!port_in_frame[k][s]) begin
        fail($sformatf("output %0d stream %0d: pixel outside a frame (%s)", k, s,
                       pixel_text(data, sof, eol, stream)));
        return;
      end
      for (int i = candidate[k][s].size() - 1; i >= 0; i--)
        if (port_position[k][s] >= candidate[k][s][i].pixels.size()) begin
          candidate[k][s].delete(i);
          candidate_index[k][s].delete(i);
        end
      if (candidate[k][s].size() == 0) begin
        fail($sformatf("output %0d stream %0d: extra pixel after the end of a frame (%s)", k, s,
                       pixel_text(data, sof, eol, stream)));
        port_in_frame[k][s] = 1'b0;
        return;
      end
    end

    // no bubble inside a frame where the sink never stalls
    if (port_continuous[k] && !sof && port_last_cycle[k] != cycle - 1)
      fail($sformatf("output %0d: %0d idle cycles before line %0d column %0d of frame %s", k,
                     cycle - port_last_cycle[k] - 1, port_position[k][s] / candidate[k][s][0].width,
                     port_position[k][s] % candidate[k][s][0].width, candidate[k][s][0].label));
    port_last_cycle[k] = cycle;

    // compare with every candidate
    position = port_position[k][s];
    if (position % candidate[k][s][0].width == 0)
      port_chroma_zero_from[k][s] = -1;
    foreach (candidate[k][s][i]) begin
      frame = candidate[k][s][i];
      expected_sof = position == 0;
      expected_eol = (position % frame.width) == frame.width - 1;
      if (pixel_agrees(frame, position, data, port_chroma_zero_from[k][s]) && expected_sof == sof
          && expected_eol == eol && frame.stream == s) begin
        survivors.push_back(frame);
        survivor_index.push_back(candidate_index[k][s][i]);
      end
    end
    // A frame that differs fails once, at its first differing pixel, and is then followed to its
    // end so that the count of differing pixels can be given
    if (survivors.size() == 0) begin
      frame = candidate[k][s][0];
      line = position / frame.width;
      column = position % frame.width;
      if (port_mismatches[k][s] == 0)
        fail($sformatf("output %0d channel %0d stream %0d frame %s (%0dx%0d) line %0d column %0d: expected %s, got %s%s",
                       k, frame.channel, s, frame.label, frame.width,
                       frame.height, line, column,
                       pixel_text(frame.pixels[position], position == 0,
                                  column == frame.width - 1, frame.stream[0]),
                       pixel_text(data, sof, eol, stream),
                       (port_chroma_zero_from[k][s] >= 0)
                       ? $sformatf(", after chroma 0 from column %0d", port_chroma_zero_from[k][s])
                       : ""));
      port_mismatches[k][s]++;
      if (frame.pixels[position][9:0] != data[9:0])
        port_luma_mismatches[k][s]++;
      if ((port_chroma_zero_from[k][s] >= 0) ? data[19:10] != 10'd0
                                             : frame.pixels[position][19:10] != data[19:10])
        port_chroma_mismatches[k][s]++;
      survivors.push_back(frame);
      survivor_index.push_back(candidate_index[k][s][0]);
    end
    candidate[k][s] = survivors;
    candidate_index[k][s] = survivor_index;
    port_position[k][s] = position + 1;

    // chroma tail of each line
    frame = survivors[0];
    if (frame.chroma_zero_tail) begin
      line = position / frame.width;
      column = position % frame.width;
      if (port_chroma_zero_from[k][s] < 0 && data[19:10] == 10'd0
          && frame.pixels[position][19:10] != 10'd0)
        port_chroma_zero_from[k][s] = column;
      if (column == frame.width - 1) begin
        if (port_chroma_zero_from[k][s] < 0) begin
          chroma_whole_lines[k]++;
          $display("output %0d stream %0d frame %s line %0d: chroma as the model on all %0d pixels",
                   k, s, frame.label, line, frame.width);
        end else begin
          chroma_tail_lines[k]++;
          $display("output %0d stream %0d frame %s line %0d: chroma as the model before p = %0d of %0d pixels, 0 from p on",
                   k, s, frame.label, line, port_chroma_zero_from[k][s], frame.width);
        end
      end
    end

    // latency at factor 1: output line j comes with input line j + 2
    if (latency_check) begin
      line = position / frame.width;
      column = position % frame.width;
      key = accept_key(frame.tag, frame.stream, line + 2, column);
      // A pixel that was taken before the input paused (for a drain of the other
      // stream) has been stalled, and the latency is defined without stalls
      if (line + 2 < frame.input_height && accept_cycle[frame.port].exists(key)
          && source_stall_cycle[frame.port] >= accept_cycle[frame.port][key]) begin
        latency_stalled++;
      end else if (line + 2 < frame.input_height && accept_cycle[frame.port].exists(key)) begin
        delay = cycle - accept_cycle[frame.port][key];
        latency_samples++;
        if (delay < latency_min)
          latency_min = delay;
        if (delay > latency_max)
          latency_max = delay;
        if (delay != LATENCY) begin
          latency_wrong++;
          if (latency_wrong <= 8)
            fail($sformatf("output %0d stream %0d line %0d column %0d: latency %0d cycles, not %0d",
                           k, s, line, column, delay, LATENCY));
        end
      end
    end

    foreach (survivors[i])
      if (port_position[k][s] == survivors[i].pixels.size()) begin
        port_next[k][s] = survivor_index[i] + 1;
        if (record_delivered)
          delivered[k].push_back(survivors[i]);
        if (port_mismatches[k][s] != 0) begin
          $display("output %0d stream %0d frame %s: %0d of %0d pixels differ (luma %0d, chroma %0d)",
                   k, s, survivors[i].label, port_mismatches[k][s], survivors[i].pixels.size(),
                   port_luma_mismatches[k][s], port_chroma_mismatches[k][s]);
        end
        clear_mismatches(k, s);
        break;
      end
  endfunction

  function automatic int frame_position(int k);
    return port_position[k][0];
  endfunction

  function automatic bit port_complete(int k);
    if (!port_checked[k])
      return 1'b1;
    for (int s = 0; s < 2; s++)
      if (port_next[k][s] < expected[port_channel[k]][s].size())
        return 1'b0;
    return 1'b1;
  endfunction

  // A cut frame counts as delivered, whether or not any of it came out
  function automatic void settle_cut_frames(int k);
    for (int s = 0; s < 2; s++) begin
      if (port_in_frame[k][s] && !candidate_finished(k, s) && candidate_may_cut(k, s)) begin
        port_next[k][s] = candidate_index[k][s][0] + 1;
        port_in_frame[k][s] = 1'b0;
      end
      while (!port_in_frame[k][s] && port_next[k][s] < expected[port_channel[k]][s].size()
             && expected[port_channel[k]][s][port_next[k][s]].may_cut)
        port_next[k][s]++;
    end
  endfunction

  function automatic void report_port(int k);
    for (int s = 0; s < 2; s++)
      if (port_next[k][s] < expected[port_channel[k]][s].size())
        fail($sformatf("output %0d stream %0d: %0d of %0d frames of channel %0d delivered, %0d pixels into the next",
                       k, s, port_next[k][s], expected[port_channel[k]][s].size(), port_channel[k],
                       port_in_frame[k][s] ? port_position[k][s] : 0));
  endfunction

  // Register access
  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            input bit now, output logic [31:0] read_data, output bit completed);
    int waited;
    completed = 1'b0;
    read_data = '0;
    if (now) begin
      reg_addr = address;
      reg_wdata = data;
      reg_write = write;
      reg_req = 1'b1;
    end else begin
      @(posedge clk_reg);
      reg_addr <= address;
      reg_wdata <= data;
      reg_write <= write;
      reg_req <= 1'b1;
    end
    waited = 0;
    forever begin
      @(posedge clk_reg);
      if (!rst_reg_n) begin
        reg_req <= 1'b0;
        return;
      end
      if (reg_ack)
        break;
      if (rst_core_n)
        waited++;
      if (waited > REG_TIMEOUT) begin
        fail($sformatf("no reg_ack for %s of 0x%04h", write ? "a write" : "a read", address));
        reg_req <= 1'b0;
        return;
      end
    end
    read_data = reg_rdata;
    completed = 1'b1;
    reg_req <= 1'b0;
    waited = 0;
    forever begin
      @(posedge clk_reg);
      if (!rst_reg_n || !reg_ack)
        break;
      if (++waited > REG_TIMEOUT) begin
        fail($sformatf("reg_ack stuck high after 0x%04h", address));
        break;
      end
    end
  endtask

  task automatic reg_write_word(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit completed;
    reg_access(1'b1, address, data, 1'b0, unused, completed);
  endtask

  task automatic reg_read_word(input logic [15:0] address, output logic [31:0] data);
    bit completed;
    reg_access(1'b0, address, '0, 1'b0, data, completed);
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] mask,
                            input logic [31:0] value, input string what);
    logic [31:0] data;
    reg_read_word(address, data);
    if ((data & mask) != (value & mask))
      fail($sformatf("%s: register 0x%04h reads 0x%08h, expected 0x%08h under mask 0x%08h", what,
                     address, data, value, mask));
  endtask

  // Coefficients
  coef_word_t channel_coef [4][64];

  task automatic write_coefficient(int channel, int word, logic [63:0] value);
    reg_write_word(channel_base(channel) + CH_COEF + 16'(8 * word), value[31:0]);
    reg_write_word(channel_base(channel) + CH_COEF + 16'(8 * word + 4), value[63:32]);
  endtask

  task automatic read_coefficient(int channel, int word, output logic [63:0] value);
    reg_read_word(channel_base(channel) + CH_COEF + 16'(8 * word), value[31:0]);
    reg_read_word(channel_base(channel) + CH_COEF + 16'(8 * word + 4), value[63:32]);
  endtask

  task automatic load_coefficients(int channel, coef_word_t words [64]);
    for (int w = 0; w < 64; w++) begin
      write_coefficient(channel, w, words[w]);
      channel_coef[channel][w] = words[w];
    end
  endtask

  // 0 cubic direct, 1 cubic for 1/2, 2 cubic for 1/4, 3 random, 4 random with extremes,
  // 5 cubic direct with the vertical low-pass, 6 random near unit gain
  function automatic void build_table(int kind, output coef_word_t words [64]);
    for (int p = 0; p < 32; p++) begin
      case (kind)
        0, 5: words[p] = CUBIC_DIRECT[p];
        1: words[p] = CUBIC_HALF[p];
        2: words[p] = CUBIC_QUARTER[p];
        6: words[p] = add_noise(near_unit_word(H_TAPS, int'(-first_tap_offset(H_TAPS))), H_TAPS);
        default: words[p] = add_noise(random_word(H_TAPS, kind == 4 && random_percent(20)), H_TAPS);
      endcase
      if (kind <= 2)
        words[32 + p] = CUBIC_VERTICAL[p];
      else if (kind == 5)
        words[32 + p] = GAUSS_VERTICAL[p];
      else if (kind == 6)
        words[32 + p] = add_noise(near_unit_word(4, 1), 4);
      else
        words[32 + p] = add_noise(random_word(4, kind == 4 && random_percent(20)), 4);
    end
  endfunction


  // Channel configuration
  config_t programmed [4];

  task automatic write_set(int channel, config_t c);
    logic [15:0] base;
    base = channel_base(channel);
    reg_write_word(base + CH_CTRL, c.ctrl);
    reg_write_word(base + CH_IN_SIZE, c.in_size);
    reg_write_word(base + CH_OUT_SIZE, c.out_size);
    reg_write_word(base + CH_H_STEP, c.h_step);
    reg_write_word(base + CH_H_STEP_INV, c.h_step_inv);
    reg_write_word(base + CH_V_STEP, c.v_step);
    reg_write_word(base + CH_PEAK, c.peak);
    reg_write_word(base + CH_PEAK_WEIGHT, c.peak_weight);
    programmed[channel] = c;
  endtask

  task automatic commit(int channel);
    reg_write_word(channel_base(channel) + CH_COMMIT, 32'h1);
  endtask

  task automatic wait_not_pending(int channel, int limit);
    logic [31:0] data;
    for (int i = 0; i < limit; i++) begin
      reg_read_word(channel_base(channel) + CH_COMMIT, data);
      if (!data[0])
        return;
    end
    fail($sformatf("channel %0d: commit still pending", channel));
  endtask

  // The memory takes register accesses only while its channel is disabled and
  // idle, so a table load first disables an enabled channel
  task automatic load_table(int channel, int kind);
    coef_word_t words [64];
    config_t stopped;
    logic [31:0] data;
    if (programmed[channel].ctrl[0]) begin
      stopped = programmed[channel];
      stopped.ctrl[0] = 1'b0;
      write_set(channel, stopped);
      commit(channel);
      wait_not_pending(channel, 200);
      reg_read_word(channel_base(channel) + CH_COMMIT, data);
      if (data[9] || !data[8])
        fail($sformatf("channel %0d: not disabled and idle before a table load", channel));
    end
    build_table(kind, words);
    load_coefficients(channel, words);
  endtask

  // Program an idle channel, which loads at once
  task automatic configure(int channel, config_t c);
    write_set(channel, c);
    commit(channel);
    wait_not_pending(channel, 20);
  endtask

  task automatic set_output(int port, int channel, bit enable);
    reg_write_word(REG_OUT_SEL + 16'(4 * port), {27'd0, enable, 2'd0, 2'(channel)});
  endtask

  // Traffic
  task automatic push_lines(int port, int stream, input pixel_t pixels [], input int width,
                            input int first, input int count, input int tag, input bit two_streams);
    beat_t beat;
    int gaps;
    for (int line = first; line < first + count; line++) begin
      for (int column = 0; column < width; column++) begin
        beat = '0;
        beat.sof = line == 0 && column == 0;
        beat.eol = column == width - 1;
        beat.owner = 1'(stream);
        beat.stream = 1'(stream);
        if (stream_noise[port] && (!two_streams || column != 0))
          beat.stream = 1'(random_below(2));
        beat.data = pixels[line * width + column];
        beat.tag = 16'(tag);
        beat.line = 12'(line);
        beat.column = 12'(column);
        source_queue[port].push_back(beat);
      end
      gaps = random_range(line_gap_min[port], line_gap_max[port]);
      beat = '0;
      beat.gap = 1'b1;
      repeat (gaps) source_queue[port].push_back(beat);
    end
  endtask

  function automatic int new_tag(int port);
    next_tag[port]++;
    return next_tag[port];
  endfunction

  task automatic send_frame(int port, int stream, input pixel_t pixels [], input int width,
                            input int height, input bit two_streams, output int tag);
    tag = new_tag(port);
    push_lines(port, stream, pixels, width, 0, height, tag, two_streams);
  endtask

  function automatic expected_frame model_frame(int channel, int stream, config_t c,
                                                input pixel_t pixels [], input int port,
                                                input int tag, input string label);
    expected_frame frame;
    longint width;
    longint height;
    frame = new();
    scale_frame(c, channel_coef[channel], H_TAPS, pixels, frame.pixels, width, height);
    frame.channel = channel;
    frame.stream = two_stream(c) ? stream : 0;
    frame.port = port;
    frame.tag = tag;
    frame.width = int'(width);
    frame.height = int'(height);
    frame.input_height = int'(in_height(c));
    frame.label = label;
    return frame;
  endfunction

  function automatic expected_frame expect_frame(int channel, int stream, config_t c,
                                                 input pixel_t pixels [], input int port,
                                                 input int tag);
    expected_frame frame;
    frame = model_frame(channel, stream, c, pixels, port, tag,
                        $sformatf("in%0d#%0d", port, tag));
    if (frame.width * frame.height > 0)
      expected[channel][frame.stream].push_back(frame);
    return frame;
  endfunction

  // Either of two configurations applies to the whole frame
  function automatic void expect_either(int channel, int stream, config_t first, config_t second,
                                        input pixel_t pixels [], input int port, input int tag);
    expected_frame frame;
    frame = expect_frame(channel, stream, first, pixels, port, tag);
    frame.alternative = model_frame(channel, stream, second, pixels, port, tag,
                                    $sformatf("in%0d#%0d(new set)", port, tag));
  endfunction

  // Send one frame and expect it on every listed channel
  task automatic frame_to(int port, int stream, int width, int height, int kind, bit two_streams,
                          int channel_mask, config_t c [4], output int tag);
    pixel_t pixels [];
    expected_frame frame;
    make_frame(width, height, kind, pixels);
    send_frame(port, stream, pixels, width, height, two_streams, tag);
    for (int ch = 0; ch < 4; ch++)
      if (channel_mask[ch])
        frame = expect_frame(ch, stream, c[ch], pixels, port, tag);
  endtask

  task automatic reset_traffic();
    for (int k = 0; k < 4; k++) begin
      source_flush[k] = 1'b1;
      source_hold[k] = 1'b0;
      for (int s = 0; s < 2; s++)
        expected[k][s].delete();
      clear_port(k);
      output_waiting[k] = 1'b0;
    end
  endtask

  task automatic wait_complete(int port_mask, int source_mask, int limit);
    int waited;
    bit done;
    waited = 0;
    forever begin
      done = 1'b1;
      for (int k = 0; k < 4; k++) begin
        if (port_mask[k] && !port_complete(k))
          done = 1'b0;
        if (source_mask[k] && !source_idle(k))
          done = 1'b0;
      end
      if (done)
        break;
      @(posedge clk_core);
      if (++waited > limit) begin
        fail($sformatf("traffic not complete after %0d cycles", limit));
        for (int k = 0; k < 4; k++) begin
          if (port_mask[k])
            report_port(k);
          if (source_mask[k] && !source_idle(k))
            fail($sformatf("input %0d: %0d beats not taken", k, source_queue[k].size()));
        end
        break;
      end
    end
    repeat (40) @(posedge clk_core);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic wait_source_idle(int port, int limit);
    int waited;
    waited = 0;
    while (!source_idle(port)) begin
      @(posedge clk_core);
      if (++waited > limit) begin
        fail($sformatf("input %0d: %0d beats not taken after %0d cycles", port,
                       source_queue[port].size(), limit));
        return;
      end
    end
  endtask

  // Held source: wait for the beat on the port to be taken, with the rest queued
  task automatic wait_input_quiet(int port, int limit);
    int waited;
    waited = 0;
    while (vin_valid[port]) begin
      @(posedge clk_core);
      if (++waited > limit) begin
        fail($sformatf("input %0d: the beat on the port not taken after %0d cycles", port, limit));
        return;
      end
    end
  endtask

  // Resets
  task automatic core_reset(int cycles);
    @(posedge clk_core);
    #(core_period_ns * 0.3);
    rst_core_n = 1'b0;
    reset_traffic();
    repeat (cycles) @(posedge clk_core);
    #(core_period_ns * 0.3);
    rst_core_n = 1'b1;
  endtask

  task automatic reg_reset(int cycles);
    @(posedge clk_reg);
    #(reg_period_ns * 0.3);
    rst_reg_n = 1'b0;
    reg_req <= 1'b0;
    repeat (cycles) @(posedge clk_reg);
    #(reg_period_ns * 0.3);
    rst_reg_n = 1'b1;
  endtask

  // Both resets together at their minimum lengths, from whatever state the engine starts in
  task automatic power_up();
    for (int k = 0; k < 4; k++) begin
      vin_valid[k] = 1'b0;
      vin_data[k] = '0;
      vin_sof[k] = 1'b0;
      vin_eol[k] = 1'b0;
      vin_stream[k] = 1'b0;
      vout_ready[k] = 1'b0;
      source_gap_percent[k] = 0;
      sink_ready_percent[k] = 100;
      source_continuous[k] = 1'b0;
      port_continuous[k] = 1'b0;
      port_checked[k] = 1'b1;
      port_channel[k] = k;
      line_gap_min[k] = 0;
      line_gap_max[k] = 0;
      stream_noise[k] = 1'b0;
      next_tag[k] = 0;
      source_last_tag[k] = -1;
    end
    #1;
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    reset_traffic();

    // A netlist started from a random state may take its reset only at the first
    // clock edge, where the reset net was already low at time zero, so the
    // monitors judge from the second edge of each clock on
    fork
      begin
        repeat (4) @(posedge clk_core);
        #(core_period_ns * 0.3);
        rst_core_n = 1'b1;
      end
      begin
        repeat (2) @(posedge clk_reg);
        #(reg_period_ns * 0.1);
        monitors_on = 1'b1;
        repeat (2) @(posedge clk_reg);
        #(reg_period_ns * 0.3);
        rst_reg_n = 1'b1;
      end
    join
    wait_cycles(8);
  endtask

  // Unit coefficient word: 1.0 on the centre tap, which is tap 1 of a vertical word and tap
  // -o of a horizontal one (tap 2 at 5 and 6 taps)
  function automatic coef_word_t unit_word(int word);
    longint centre;
    centre = (word < 32) ? -first_tap_offset(H_TAPS) : 1;
    return 64'(10'h100) << (10 * centre);
  endfunction

  // Known answers of the model
  task automatic model_self_check();
    coef_word_t words [64];
    pixel_t pixels [];
    pixel_t result [];
    longint width;
    longint height;
    config_t c;
    int value;

    // unit filter at 1:1 passes the frame through
    for (int w = 0; w < 64; w++)
      words[w] = unit_word(w);
    c = channel_config(20, 8, 20, 8, 32'h10000, 32'h10000, 32'h10000, 0, 1'b0);
    make_frame(20, 8, 0, pixels);
    scale_frame(c, words, H_TAPS, pixels, result, width, height);
    if (width != 20 || height != 8 || result != pixels)
      fail("model: unit filter at 1:1 does not pass the frame through");

    // vertical taps are lines j-1 to j+2, clamped, at a quarter each
    words[32] = pack_taps(64, 64, 64, 64, 0, 0);
    pixels = new[20 * 8];
    for (int line = 0; line < 8; line++)
      for (int column = 0; column < 20; column++)
        pixels[line * 20 + column] = 20'(10 * line + 5);
    scale_frame(c, words, H_TAPS, pixels, result, width, height);
    for (int j = 0; j < 8; j++) begin
      value = 0;
      for (int t = -1; t <= 2; t++)
        value += 10 * ((j + t < 0) ? 0 : ((j + t > 7) ? 7 : j + t)) + 5;
      value = (64 * value + 128) >> 8;
      if (result[j * 20 + 3][9:0] != 10'(value))
        fail($sformatf("model: vertical line %0d gives %0d, expected %0d", j, result[j * 20 + 3][9:0],
                       value));
    end

    // rounding half up, then the clamp
    words[32] = pack_taps(0, 128, 0, 0, 0, 0);
    pixels[0] = 20'd3;
    pixels[20] = 20'd3;
    scale_frame(c, words, H_TAPS, pixels, result, width, height);
    if (result[0][9:0] != 10'd2)
      fail("model: 1.5 does not round to 2");
    words[32] = pack_taps(0, -128, 0, 0, 0, 0);
    scale_frame(c, words, H_TAPS, pixels, result, width, height);
    if (result[0][9:0] != 10'd0)
      fail("model: a negative sum is not clamped to 0");

    // transposed form at 1/2: 2 * H_TAPS inputs of 100 at a quarter each
    for (int w = 0; w < 64; w++)
      words[w] = (w == 32) ? 64'(10'h100) << 10 : pack_taps(64, 64, 64, 64, 64, 64);
    c = channel_config(16, 4, 8, 4, 32'h20000, 32'h8000, 32'h10000, 0, 1'b0);
    pixels = new[16 * 4];
    foreach (pixels[i])
      pixels[i] = {10'd512, 10'd100};
    scale_frame(c, words, H_TAPS, pixels, result, width, height);
    if (width != 8)
      fail($sformatf("model: transposed 16 to 8 gives %0d pixels", width));
    foreach (result[i])
      if (result[i][9:0] != 10'(50 * H_TAPS))
        fail($sformatf("model: transposed output %0d is %0d, expected %0d", i, result[i][9:0], 50 * H_TAPS));

    // peaking on an edge of 100 to 200 with gain 2, weight 1, coring 10
    for (int w = 0; w < 64; w++)
      words[w] = unit_word(w);
    c = with_peaking(channel_config(16, 4, 16, 4, 32'h10000, 32'h10000, 32'h10000, 0, 1'b0), 2,
                     10, 1023, 1, 1, 1, 1);
    foreach (pixels[i])
      pixels[i] = {10'd512, ((i % 16) == 2) ? 10'd200 : 10'd100};
    scale_frame(c, words, H_TAPS, pixels, result, width, height);
    if (result[2][9:0] != 10'd203 || result[1][9:0] != 10'd99 || result[5][9:0] != 10'd100)
      fail($sformatf("model: peaking gives %0d %0d %0d, expected 99 203 100", result[1][9:0],
                     result[2][9:0], result[5][9:0]));

    // chroma at factor 2 keeps its parity
    c = channel_config(16, 4, 32, 4, 32'h8000, 32'h10000, 32'h10000, 0, 1'b0);
    foreach (pixels[i])
      pixels[i] = {10'(16 * (i % 16) + 7), 10'd100};
    scale_frame(c, words, H_TAPS, pixels, result, width, height);
    if (result[1][19:10] != 10'd23 || result[2][19:10] != 10'd23 || result[3][19:10] != 10'd31)
      fail($sformatf("model: chroma at factor 2 gives %0d %0d %0d, expected 23 23 31",
                     result[1][19:10], result[2][19:10], result[3][19:10]));

    place_self_check();
  endtask

  // One input line of 16 pixels for the placement checks, luma giving the line and column
  function automatic void model_line(ref input_pixel_t pixels [$], input int line, input bit sof,
                                     input bit stream);
    input_pixel_t pixel;
    for (int column = 0; column < 16; column++) begin
      pixel.sof = sof && column == 0;
      pixel.eol = column == 15;
      pixel.stream = stream;
      pixel.data = 20'(16 * line + column);
      pixels.push_back(pixel);
    end
  endfunction

  function automatic int count_set(const ref bit flags []);
    int count;
    count = 0;
    foreach (flags[i])
      count += int'(flags[i]);
    return count;
  endfunction

  function automatic string placement_text(const ref int frame_of [], const ref bit line_error [],
                                           const ref bit frame_whole [$]);
    string text;
    text = "frames";
    foreach (frame_whole[f])
      text = {text, frame_whole[f] ? " whole" : " open"};
    text = {text, ", errors at"};
    foreach (line_error[i])
      if (line_error[i])
        text = {text, $sformatf(" %0d", i)};
    return text;
  endfunction

  // Known answers of the frame placement, on 16 x 4 frames
  task automatic place_self_check();
    config_t c;
    input_pixel_t pixels [$];
    int frame_of [];
    bit line_error [];
    int frame_stream [$];
    bit frame_whole [$];
    int errors_seen;

    // a clean frame: whole, no error
    c = channel_config(16, 4, 16, 4, 32'h10000, 32'h10000, 32'h10000, 0, 1'b0);
    for (int line = 0; line < 4; line++)
      model_line(pixels, line, line == 0, 1'b0);
    place_input(c, pixels, frame_of, line_error, frame_stream, frame_whole);
    if (frame_whole.size() != 1 || !frame_whole[0] || count_set(line_error) != 0)
      fail({"model: a clean frame places as ", placement_text(frame_of, line_error, frame_whole)});

    // a frame one line short takes the next frame's first line, whose sof raises the error,
    // and the rest of that frame is dropped
    pixels.delete();
    for (int line = 0; line < 3; line++)
      model_line(pixels, line, line == 0, 1'b0);
    for (int line = 0; line < 4; line++)
      model_line(pixels, 10 + line, line == 0, 1'b0);
    place_input(c, pixels, frame_of, line_error, frame_stream, frame_whole);
    errors_seen = count_set(line_error);
    if (frame_whole.size() != 1 || !frame_whole[0] || errors_seen != 1 || !line_error[48]
        || frame_of[63] != 0 || frame_of[64] != -1 || frame_of[111] != -1)
      fail({"model: a short frame places as ", placement_text(frame_of, line_error, frame_whole)});

    // an sof inside a line is taken into the frame
    pixels.delete();
    for (int line = 0; line < 4; line++)
      model_line(pixels, line, line == 0, 1'b0);
    pixels[37].sof = 1'b1;
    place_input(c, pixels, frame_of, line_error, frame_stream, frame_whole);
    errors_seen = count_set(line_error);
    if (frame_whole.size() != 1 || !frame_whole[0] || errors_seen != 1 || !line_error[37]
        || frame_of[37] != 0)
      fail({"model: an sof inside a line places as ", placement_text(frame_of, line_error,
                                                                    frame_whole)});

    // an early eol
    pixels[37].sof = 1'b0;
    pixels[20].eol = 1'b1;
    place_input(c, pixels, frame_of, line_error, frame_stream, frame_whole);
    errors_seen = count_set(line_error);
    if (errors_seen != 1 || !line_error[20])
      fail({"model: an early eol places as ", placement_text(frame_of, line_error, frame_whole)});

    // two streams: stream 0 starts while stream 1 is inside its frame
    c = channel_config(16, 4, 16, 4, 32'h10000, 32'h10000, 32'h10000, 0, 1'b1);
    pixels.delete();
    model_line(pixels, 0, 1'b1, 1'b1);
    for (int line = 0; line < 4; line++) begin
      model_line(pixels, 10 + line, line == 0, 1'b0);
      if (line < 3)
        model_line(pixels, 1 + line, 1'b0, 1'b1);
    end
    place_input(c, pixels, frame_of, line_error, frame_stream, frame_whole);
    errors_seen = count_set(line_error);
    if (frame_whole.size() != 2 || !frame_whole[0] || !frame_whole[1] || frame_stream[0] != 1
        || frame_stream[1] != 0 || errors_seen != 0)
      fail({"model: two streams place as ", placement_text(frame_of, line_error, frame_whole)});

    // two streams: an sof with stream 0's flag inside a stream-1 line
    pixels[5].sof = 1'b1;
    pixels[5].stream = 1'b0;
    place_input(c, pixels, frame_of, line_error, frame_stream, frame_whole);
    errors_seen = count_set(line_error);
    if (frame_whole.size() != 2 || frame_stream[0] != 1 || frame_of[5] != 0 || errors_seen != 1
        || !line_error[5])
      fail({"model: an sof of the other stream inside a line places as ",
            placement_text(frame_of, line_error, frame_whole)});
  endtask

  `include "scaler_engine_tests.svh"

  // Line error from sof pixels
  //
  // These tests log every beat that they queue on an input, and the model places the log into
  // frames. Both the expected frames and the expected ERROR bits come from that placement. A
  // log starts where the channel is outside every frame, after a reset or an abort.
  input_pixel_t sent [4][$];
  int sent_error_base [4];
  bit sent_expected [4][int];

  function automatic void forget_sent(int port);
    sent[port].delete();
    sent_error_base[port] = 0;
    sent_expected[port].delete();
  endfunction

  // Queuing takes no simulation time, so every beat from position first on is new
  function automatic void log_sent(int port, int first);
    input_pixel_t pixel;
    for (int i = first; i < source_queue[port].size(); i++)
      if (!source_queue[port][i].gap) begin
        pixel.sof = source_queue[port][i].sof;
        pixel.eol = source_queue[port][i].eol;
        pixel.stream = source_queue[port][i].stream;
        pixel.data = source_queue[port][i].data;
        sent[port].push_back(pixel);
      end
  endfunction

  task automatic queue_lines(input_frame frame, int first, int count, bit two_streams);
    int mark;
    mark = source_queue[frame.port].size();
    push_part(frame, first, count, two_streams);
    log_sent(frame.port, mark);
  endtask

  // Lines with an sof added on one pixel, which carries the given stream flag
  task automatic queue_lines_with_sof(input_frame frame, int first, int count, bit two_streams,
                                      int line, int column, bit stream);
    int mark;
    bit placed;
    mark = source_queue[frame.port].size();
    push_part(frame, first, count, two_streams);
    placed = 1'b0;
    for (int i = mark; i < source_queue[frame.port].size(); i++)
      if (!source_queue[frame.port][i].gap && int'(source_queue[frame.port][i].line) == line
          && int'(source_queue[frame.port][i].column) == column) begin
        source_queue[frame.port][i].sof = 1'b1;
        source_queue[frame.port][i].stream = stream;
        placed = 1'b1;
      end
    if (!placed)
      fail($sformatf("no pixel at line %0d column %0d to carry an sof", line, column));
    log_sent(frame.port, mark);
  endtask

  // Expect each whole frame that the model places on a channel's input, once
  function automatic void expect_sent(int channel, config_t c);
    int port;
    int frame_of [];
    bit line_error [];
    int frame_stream [$];
    bit frame_whole [$];
    pixel_t gathered [$];
    pixel_t pixels [];
    expected_frame frame;
    port = int'(c.ctrl[5:4]);
    place_input(c, sent[port], frame_of, line_error, frame_stream, frame_whole);
    foreach (frame_whole[f])
      if (frame_whole[f] && !sent_expected[port].exists(f)) begin
        gathered.delete();
        foreach (frame_of[i])
          if (frame_of[i] == f)
            gathered.push_back(sent[port][i].data);
        pixels = new[gathered.size()];
        foreach (gathered[i])
          pixels[i] = gathered[i];
        frame = model_frame(channel, frame_stream[f], c, pixels, port, 0,
                            $sformatf("in%0d placed frame %0d", port, f));
        if (frame.width * frame.height > 0)
          expected[channel][frame.stream].push_back(frame);
        sent_expected[port][f] = 1'b1;
      end
  endfunction

  // ERROR bits that the placement predicts since each input's last clear
  function automatic logic [31:0] predicted_errors(config_t c [4]);
    logic [31:0] word;
    int port;
    int frame_of [];
    bit line_error [];
    int frame_stream [$];
    bit frame_whole [$];
    word = '0;
    for (int ch = 0; ch < 4; ch++) begin
      port = int'(c[ch].ctrl[5:4]);
      place_input(c[ch], sent[port], frame_of, line_error, frame_stream, frame_whole);
      foreach (line_error[i])
        if (line_error[i] && i >= sent_error_base[port])
          word[8 + ch] = 1'b1;
    end
    return word;
  endfunction

  task automatic clear_line_errors(string what);
    reg_write_word(REG_ERROR, 32'h0000_0F00);
    for (int k = 0; k < 4; k++)
      sent_error_base[k] = sent[k].size();
    reg_expect(REG_ERROR, 32'h0001_0FFF, 32'h0, {what, ", cleared"});
  endtask

  // The case's own intent is checked against the model first, so a stimulus that the model
  // places otherwise cannot pass unnoticed
  task automatic check_line_errors(config_t c [4], logic [31:0] intended, string what);
    logic [31:0] predicted;
    predicted = predicted_errors(c);
    if (predicted != intended)
      fail($sformatf("%s: the model predicts ERROR 0x%08h, the case means 0x%08h", what,
                     predicted, intended));
    $display("%s: error bits 0x%08h expected", what, predicted);
    reg_expect(REG_ERROR, 32'h0001_0FFF, predicted, what);
  endtask

  task automatic sof_setup(config_t c [4]);
    for (int ch = 0; ch < 4; ch++) begin
      load_table(ch, 3);
      configure(ch, c[ch]);
      forget_sent(ch);
    end
    all_outputs_straight();
  endtask

  // One clean frame, or one of each stream, on each listed channel
  task automatic sof_clean(config_t c [4], int channel_mask);
    input_frame first;
    input_frame second;
    int port;
    int mark;
    for (int ch = 0; ch < 4; ch++)
      if (channel_mask[ch]) begin
        port = int'(c[ch].ctrl[5:4]);
        first = new_frame(port, 0, in_width(c[ch]), in_height(c[ch]), 1);
        if (two_stream(c[ch])) begin
          second = new_frame(port, 1, in_width(c[ch]), in_height(c[ch]), 1);
          mark = source_queue[port].size();
          push_pair(first, second, 1, 1'b0);
          log_sent(port, mark);
        end else begin
          queue_lines(first, 0, in_height(c[ch]), 1'b0);
        end
        expect_sent(ch, c[ch]);
      end
  endtask

  // Single-stream channels of a few widths, at factor 1 and 3/2 across
  function automatic void single_configs(output config_t c [4]);
    for (int ch = 0; ch < 4; ch++)
      c[ch] = random_peaking(scaled_config(32 + 4 * ch, 6, (ch % 2 == 0) ? 1 : 3,
                                           (ch % 2 == 0) ? 1 : 2, 1, 1, ch, 1'b0));
  endfunction

  // Start of each case: clean frames raise nothing, then the bits are cleared
  task automatic sof_start(config_t c [4], string what);
    sof_clean(c, 4'hF);
    wait_complete(4'hF, 4'hF, 20000);
    check_line_errors(c, 32'h0, {what, ", clean frames before"});
    clear_line_errors(what);
  endtask

  // End of each case: the bit clears on a one and clean frames after raise nothing
  task automatic sof_finish(config_t c [4], int ch, string what);
    reg_write_word(REG_ERROR, 32'h100 << ch);
    for (int k = 0; k < 4; k++)
      sent_error_base[k] = sent[k].size();
    reg_expect(REG_ERROR, 32'h0001_0FFF, 32'h0, {what, ", after a one on its bit"});
    sof_clean(c, 4'hF);
    wait_complete(4'hF, 4'hF, 20000);
    check_line_errors(c, 32'h0, {what, ", clean frames after"});
  endtask

  // The sof cases share one sequence, and every step that waits is written once because the
  // simulator inlines each call of a task. A case runs on one channel, beside clean frames on
  // the other three.
  //   0 sof_short_frame   single stream, a frame one line short merges with the next frame's
  //                       first line, and the rest of that frame is dropped
  //   1 sof_mid_line      single stream, an sof inside a line
  //   2 sof_short_stream  two streams, a stream-1 frame one line short while stream 0 runs clean
  //                       frames, a line of each in turn
  //   3 sof_stream_start  two streams, an sof on a line's first pixel while the other stream is
  //                       inside a frame starts a frame, stream 0 first and then stream 1
  //   4 sof_stream_flag   two streams, an sof with stream 0's flag inside a stream-1 line, while
  //                       stream 0 is outside a frame
  //   5 sof_abort         single stream, a source that stops in mid-line, an abort, and an sof
  //                       as the next pixel
  function automatic int sof_case(string name);
    string names [6];
    names = '{"sof_short_frame", "sof_mid_line", "sof_short_stream", "sof_stream_start",
              "sof_stream_flag", "sof_abort"};
    foreach (names[i])
      if (names[i] == name)
        return i;
    return -1;
  endfunction

  task automatic test_sof(int number);
    config_t c [4];
    input_frame first;
    input_frame second;
    input_frame third;
    input_frame zero [3];
    input_frame zero_frames [$];
    int zero_lines [$];
    input_frame one_frames [$];
    int one_lines [$];
    expected_frame cut;
    int channels [6];
    int ch;
    int width;
    int height;
    int mark;
    int frames_before;
    logic [31:0] intended;
    string what;

    channels = '{1, 2, 3, 0, 2, 3};
    ch = channels[number];
    single_configs(c);
    case (number)
      2: c[ch] = random_peaking(scaled_config(40, 6, 3, 2, 1, 1, ch, 1'b1));
      3: c[ch] = random_peaking(scaled_config(36, 6, 1, 2, 1, 1, ch, 1'b1));
      4: c[ch] = random_peaking(scaled_config(44, 6, 1, 1, 1, 1, ch, 1'b1));
      default: ;
    endcase
    intended = (number == 3 || number == 5) ? 32'h0 : 32'h100 << ch;
    width = in_width(c[ch]);
    height = in_height(c[ch]);
    what = $sformatf("%s on channel %0d", test_name, ch);
    sof_setup(c);
    sof_start(c, what);

    // the case's own input
    case (number)
      0: begin
        first = new_frame(ch, 0, width, height, 1);
        second = new_frame(ch, 0, width, height, 0);
        third = new_frame(ch, 0, width, height, 1);
        queue_lines(first, 0, height - 1, 1'b0);
        queue_lines(second, 0, height, 1'b0);
        queue_lines(third, 0, height, 1'b0);
        frames_before = expected[ch][0].size();
        expect_sent(ch, c[ch]);
        if (expected[ch][0].size() != frames_before + 2)
          fail($sformatf("%s: the model places %0d whole frames, not 2", what,
                         expected[ch][0].size() - frames_before));
      end
      1: begin
        first = new_frame(ch, 0, width, height, 1);
        queue_lines_with_sof(first, 0, height, 1'b0, 2, 5, 1'b0);
      end
      2: begin
        foreach (zero[f]) begin
          zero[f] = new_frame(ch, 0, width, height, 1);
          for (int line = 0; line < height; line++) begin
            zero_frames.push_back(zero[f]);
            zero_lines.push_back(line);
          end
        end
        first = new_frame(ch, 1, width, height, 1);
        second = new_frame(ch, 1, width, height, 0);
        third = new_frame(ch, 1, width, height, 1);
        for (int line = 0; line < 3 * height - 1; line++) begin
          if (line < height - 1)
            one_frames.push_back(first);
          else if (line < 2 * height - 1)
            one_frames.push_back(second);
          else
            one_frames.push_back(third);
          one_lines.push_back((line < height - 1) ? line : (line - height + 1) % height);
        end
        for (int i = 0; i < zero_frames.size() || i < one_frames.size(); i++) begin
          if (i < zero_frames.size())
            queue_lines(zero_frames[i], zero_lines[i], 1, 1'b1);
          if (i < one_frames.size())
            queue_lines(one_frames[i], one_lines[i], 1, 1'b1);
        end
      end
      3: begin
        for (int order = 0; order < 2; order++) begin
          first = new_frame(ch, 1 - order, width, height, 1);
          second = new_frame(ch, order, width, height, 1);
          mark = source_queue[ch].size();
          push_pair(first, second, 2, 1'b0);
          log_sent(ch, mark);
        end
      end
      4: begin
        first = new_frame(ch, 1, width, height, 1);
        second = new_frame(ch, 0, width, height, 1);
        queue_lines_with_sof(first, 0, height, 1'b1, 2, 5, 1'b0);
        queue_lines(second, 0, height, 1'b1);
      end
      5: begin
        first = new_frame(ch, 0, width, height, 0);
        mark = source_queue[ch].size();
        push_part(first, 0, 4, 1'b0);
        repeat (width - 7)
          void'(source_queue[ch].pop_back());
        log_sent(ch, mark);
        cut = expect_input(ch, c[ch], first);
        cut.may_cut = 1'b1;
        wait_source_idle(ch, 4000);
        wait_cycles(300);
        reg_expect(channel_base(ch) + CH_COMMIT, 32'h100, 32'h0, {what, ", busy before the abort"});
        reg_write_word(channel_base(ch) + CH_COMMIT, 32'h2);
        wait_cycles(50);
        reg_expect(channel_base(ch) + CH_COMMIT, 32'h301, 32'h300,
                   {what, ", idle after the abort"});
        check_line_errors(c, 32'h0, {what, ", stopped and aborted"});
        settle_cut_frames(ch);
        forget_sent(ch);
        second = new_frame(ch, 0, width, height, 1);
        queue_lines(second, 0, height, 1'b0);
      end
      default: fail($sformatf("no sof case %0d", number));
    endcase
    expect_sent(ch, c[ch]);

    sof_clean(c, 4'hF & ~(1 << ch));
    wait_complete(4'hF, 4'hF, 30000);
    check_line_errors(c, intended, what);
    sof_finish(c, ch, what);
  endtask

  // A run takes one test, or several separated by commas. The sof tests run here and the others
  // through the test file's own sequence, which restarts nothing for a single name.
  task automatic run_tests(string names);
    string tests [$];
    int first;
    int number;
    first = 0;
    for (int i = 0; i <= names.len(); i++)
      if (i == names.len() || names[i] == ",") begin
        tests.push_back(names.substr(first, i - 1));
        first = i + 1;
      end
    foreach (tests[i]) begin
      test_name = tests[i];
      if (i == 0) begin
        power_up();
      end else begin
        $display("test %s", test_name);
        restart();
      end
      number = sof_case(test_name);
      if (number >= 0) begin
        test_sof(number);
        for (int k = 0; k < 4; k++)
          report_port(k);
      end else begin
        run_test(test_name);
      end
    end
  endtask

  // Run
  initial begin
    string requested;
    real requested_period;
    if ($value$plusargs("test=%s", requested))
      test_name = requested;
    if ($value$plusargs("seed=%d", seed))
      ;
    if ($value$plusargs("period_ns=%f", requested_period))
      core_period_ns = requested_period;
    seed_random(longint'(seed));
    reg_phase_ns = 1.0 + 0.37 * (seed % 40);
    $display("test %s seed %0d core period %0.3f ns", test_name, seed, core_period_ns);

    fork
      forever begin
        #(core_period_ns / 2.0);
        clk_core = ~clk_core;
      end
      begin
        #(reg_phase_ns);
        forever begin
          #(reg_period_ns / 2.0);
          clk_reg = ~clk_reg;
        end
      end
      begin
        #(4_000_000.0);
        fail("watchdog: the run did not finish within 4 ms");
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    // The first power-up is made inside run_tests, not here. The simulator splits this long
    // procedure at its top-level statements, and a fork whose join falls into the next piece
    // does not build.
    model_self_check();
    run_tests(test_name);

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
