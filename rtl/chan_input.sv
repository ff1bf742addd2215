// Channel input: pin skid stage and counter stage
//
// The counter stage places every pixel in its stream's frame (line, column, bank and row) or
// drops it. A stream waits for an sof with the active switch tag, and an sof that may not start
// a frame yet holds the input. After a stream's last line the stage inserts up to two drain
// lines of its own while the input is held.
module chan_input (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             flush,
  input  logic             vin_valid,
  output logic             vin_ready,
  input  logic [19:0]      vin_data,
  input  logic             vin_sof,
  input  logic             vin_eol,
  input  logic             vin_stream,
  input  logic             vin_tag,
  input  logic             act_enable,
  input  logic             act_two_stream,
  input  logic             act_in_tag,
  input  logic [1:0][11:0] act_in_width,
  input  logic [1:0][11:0] act_in_height,
  input  logic [1:0]       frame_allowed,
  input  logic [1:0]       frame_park,
  input  logic [1:0]       more_lines,
  output logic             ipix_valid,
  input  logic             ipix_ready,
  output logic [19:0]      ipix_data,
  output logic             ipix_stream,
  output logic [1:0]       ipix_bank,
  output logic [8:0]       ipix_row,
  output logic [12:0]      ipix_line,
  output logic             ipix_first_line,
  output logic             ipix_line_first,
  output logic             ipix_line_last,
  output logic             ipix_drain,
  output logic [1:0]       frame_start,
  output logic [1:0]       frame_taking,
  output logic [1:0]       input_end,
  output logic             line_error
);

  logic [1:0]  fifo_count;
  logic [1:0]  fifo_count_next;
  logic [23:0] fifo_head;
  logic [23:0] fifo_tail;
  logic [23:0] pin_word;
  logic        push;
  logic        pop;
  logic        head_load;
  logic        tail_load;
  logic        head_valid;
  logic [19:0] head_data;
  logic        head_sof;
  logic        head_eol;
  logic        head_stream;
  logic        head_tag;

  logic        line_open;
  logic        line_stream;
  logic [10:0] column;
  logic [1:0]  in_frame;
  logic [11:0] line_count [2];
  logic        column_last;
  logic [1:0]  line_last;
  logic        draining;
  logic        drain_stream;
  logic        drain_second;
  logic        frame_end;

  logic        stream;
  logic [11:0] width;
  logic [11:0] height;
  logic [10:0] column_now;
  logic [12:0] line_now;
  logic        last_column;
  logic        last_line;
  logic        tag_match;
  logic        frame_begin;
  logic        take_pixel;
  logic        wait_pixel;
  logic        stage_free;
  logic        load_real;
  logic        load_drain;
  logic        load;
  logic        real_frame_done;
  logic        drain_begin;
  logic        drain_continue;
  logic        frame_ends;

  // pin skid stage
  assign pin_word = {vin_tag, vin_stream, vin_eol, vin_sof, vin_data};
  assign push = vin_valid & vin_ready;
  assign head_valid = fifo_count != 2'd0;

  always_comb begin
    fifo_count_next = fifo_count;
    if (push & ~pop) begin
      fifo_count_next = fifo_count + 2'd1;
    end else if (pop & ~push) begin
      fifo_count_next = fifo_count - 2'd1;
    end
  end

  assign head_load = ((fifo_count == 2'd0) & push) | ((fifo_count == 2'd1) & pop & push) | ((fifo_count == 2'd2) & pop);
  assign tail_load = (fifo_count == 2'd1) & push & ~pop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_count <= 2'd0;
      vin_ready <= 1'b0;
    end else if (flush) begin
      fifo_count <= 2'd0;
      vin_ready <= 1'b1;
    end else begin
      fifo_count <= fifo_count_next;
      vin_ready <= fifo_count_next != 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      fifo_head <= (fifo_count == 2'd2) ? fifo_tail : pin_word;
    end
    if (tail_load) begin
      fifo_tail <= pin_word;
    end
  end

  assign head_data = fifo_head[19:0];
  assign head_sof = fifo_head[20];
  assign head_eol = fifo_head[21];
  assign head_stream = fifo_head[22];
  assign head_tag = fifo_head[23];

  // place of the next pixel
  always_comb begin
    if (draining) begin
      stream = drain_stream;
    end else if (line_open) begin
      stream = line_stream;
    end else begin
      stream = act_two_stream & head_stream;
    end
  end

  assign width = act_in_width[stream];
  assign height = act_in_height[stream];
  assign column_now = line_open ? column : 11'd0;

  // The end of the line and of the frame are known a pixel ahead, off the path through the
  // handshake.
  assign last_column = line_open ? column_last : (width[11:1] == 11'd0);

  always_comb begin
    if (draining) begin
      line_now = {1'b0, height} + {12'd0, drain_second};
    end else if (in_frame[stream]) begin
      line_now = {1'b0, line_count[stream]};
    end else begin
      line_now = 13'd0;
    end
  end

  assign last_line = in_frame[stream] ? line_last[stream] : (height[11:1] == 11'd0);

  // accept, wait or drop
  assign tag_match = head_tag == act_in_tag;
  assign frame_begin = ~line_open & ~in_frame[stream] & head_sof & frame_allowed[stream];
  assign take_pixel = act_enable & tag_match & (line_open | in_frame[stream] | frame_begin);
  assign wait_pixel = act_enable & tag_match & ~line_open & ~in_frame[stream] & head_sof & ~frame_allowed[stream] & ~frame_park[stream];

  assign stage_free = ~ipix_valid | ipix_ready;
  assign load_real = head_valid & ~draining & take_pixel & stage_free;
  assign load_drain = draining & stage_free;
  assign load = load_real | load_drain;
  assign pop = head_valid & ~draining & ((take_pixel & stage_free) | (~take_pixel & ~wait_pixel));

  // end of frame and drain lines
  assign real_frame_done = load_real & last_column & last_line;
  assign drain_begin = real_frame_done & more_lines[stream];
  assign drain_continue = load_drain & last_column & ~drain_second & more_lines[stream];
  assign frame_ends = (real_frame_done & ~more_lines[stream]) | (load_drain & last_column & ~drain_continue);

  // counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_open <= 1'b0;
      line_stream <= 1'b0;
      column <= 11'd0;
      in_frame <= 2'd0;
      line_count[0] <= 12'd0;
      line_count[1] <= 12'd0;
      column_last <= 1'b0;
      line_last <= 2'd0;
      draining <= 1'b0;
      drain_stream <= 1'b0;
      drain_second <= 1'b0;
    end else if (flush) begin
      line_open <= 1'b0;
      in_frame <= 2'd0;
      draining <= 1'b0;
    end else begin
      if (load) begin
        line_open <= ~last_column;
        line_stream <= stream;
        column <= column_now + 11'd1;
        column_last <= {1'b0, column_now} + 12'd2 == width;
      end
      if (load_real & frame_begin) begin
        line_count[stream] <= 12'd0;
        line_last[stream] <= height[11:1] == 11'd0;
      end
      if (load_real & last_column) begin
        line_count[stream] <= line_now[11:0] + 12'd1;
        line_last[stream] <= line_now + 13'd2 == {1'b0, height};
      end
      if (load_real & frame_begin) begin
        in_frame[stream] <= 1'b1;
      end
      if (real_frame_done) begin
        in_frame[stream] <= 1'b0;
      end
      if (drain_begin) begin
        draining <= 1'b1;
        drain_stream <= stream;
        drain_second <= 1'b0;
      end else if (drain_continue) begin
        drain_second <= 1'b1;
      end else if (load_drain & last_column) begin
        draining <= 1'b0;
      end
    end
  end

  // counter stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ipix_valid <= 1'b0;
    end else if (flush) begin
      ipix_valid <= 1'b0;
    end else if (load) begin
      ipix_valid <= 1'b1;
    end else if (ipix_ready) begin
      ipix_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      ipix_data <= head_data;
      ipix_stream <= stream;
      ipix_bank <= column_now[1:0];
      ipix_row <= act_two_stream ? {stream, column_now[9:2]} : column_now[10:2];
      ipix_line <= line_now;
      ipix_first_line <= ~draining & (line_now == 13'd0);
      ipix_line_first <= ~line_open;
      ipix_line_last <= last_column;
      ipix_drain <= draining;
      frame_end <= frame_ends;
    end
  end

  // A frame's first pixel taken in this cycle, for the configuration's load
  assign frame_taking[0] = load_real & frame_begin & ~stream;
  assign frame_taking[1] = load_real & frame_begin & stream;

  // frame events and line error
  // An sof taken as an ordinary pixel marks a source frame that ended early.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_start <= 2'd0;
      input_end <= 2'd0;
      line_error <= 1'b0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        frame_start[s] <= ~flush & load_real & frame_begin & (stream == s[0]);
        input_end[s] <= ~flush & ipix_valid & ipix_ready & frame_end & (ipix_stream == s[0]);
      end
      line_error <= ~flush & load_real & ((head_eol != last_column) | (head_sof & ~frame_begin));
    end
  end

endmodule
