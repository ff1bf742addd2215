// Configuration registers in the core domain
//
// One access at a time arrives from the crossing. Its address is decoded into
// one-hot selects in the first cycle, and the second cycle reads or writes the
// register and reports the access done. Coefficient memory accesses instead
// raise the channel's coef_req and finish when the channel acknowledges.
// Writes to a channel's programmed set are rejected while the channel reports
// its commit pending. That flag is back within a few cycles of cfg_commit,
// long before the next access can arrive through the crossing.
module reg_file (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // access from the crossing
  input  logic              access_start,
  input  logic              access_write,
  input  logic [15:2]       access_address,
  input  logic [31:0]       access_wdata,
  output logic              access_done,
  output logic [31:0]       access_rdata,

  // programmed sets
  output logic [3:0]        cfg_enable,
  output logic [3:0]        cfg_two_stream,
  output logic [3:0][1:0]   cfg_in_select,
  output logic [3:0][11:0]  cfg_in_width,
  output logic [3:0][11:0]  cfg_in_height,
  output logic [3:0][13:0]  cfg_out_width,
  output logic [3:0][11:0]  cfg_out_height,
  output logic [3:0][18:0]  cfg_h_step,
  output logic [3:0][16:0]  cfg_h_step_inv,
  output logic [3:0][18:0]  cfg_v_step,
  output logic [3:0][3:0]   cfg_peak_gain,
  output logic [3:0][7:0]   cfg_peak_core,
  output logic [3:0][9:0]   cfg_peak_steep,
  output logic [3:0][11:0]  cfg_peak_weight,
  output logic [3:0]        cfg_commit,
  output logic [3:0]        cfg_abort,

  // channel status
  input  logic [3:0]        stat_pending,
  input  logic [3:0]        stat_idle,
  input  logic [3:0]        stat_enabled,
  input  logic [3:0]        stat_line_error,

  // coefficient access
  output logic [3:0]        coef_req,
  output logic              coef_write,
  output logic [5:0]        coef_addr,
  output logic [63:0]       coef_wdata,
  input  logic [3:0]        coef_ack,
  input  logic [3:0]        coef_refused,
  input  logic [3:0][63:0]  coef_rdata,

  // output selection
  output logic [3:0][1:0]   out_select_channel,
  output logic [3:0]        out_select_enable,
  output logic [3:0]        out_select_write,
  input  logic [3:0]        out_switch_pending
);

  localparam logic [31:0] ID_VALUE = 32'h5CA1_0001;

  logic [3:0]  page;
  logic [9:0]  word;
  logic        execute;
  logic        decode_id;
  logic        decode_status;
  logic        decode_error;
  logic [3:0]  decode_out_select;
  logic [3:0]  decode_channel;
  logic [7:0]  decode_program;
  logic        decode_commit;
  logic        decode_coef_low;
  logic        decode_coef_high;
  logic        decode_unmapped;
  logic        coef_wait;
  logic        coef_memory;
  logic        coef_finish;
  logic        coef_refused_any;
  logic [63:0] coef_result;
  logic [3:0]  program_write;
  logic [3:0]  commit_write;
  logic [3:0]  commit_accept;
  logic [3:0]  abort_accept;
  logic [3:0]  reject;
  logic [3:0]  refuse;
  logic [3:0]  error_refused;
  logic [3:0]  error_rejected;
  logic [3:0]  error_line;
  logic        error_address;
  logic        error_clear;
  logic [31:0] register_rdata;
  logic [31:0] coef_rdata_low;

  logic [3:0][31:0] write_staging;
  logic [3:0][31:0] read_staging;

  // Address decode
  assign page = access_address[15:12];
  assign word = access_address[11:2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      execute           <= 1'b0;
      decode_id         <= 1'b0;
      decode_status     <= 1'b0;
      decode_error      <= 1'b0;
      decode_out_select <= 4'd0;
      decode_channel    <= 4'd0;
      decode_program    <= 8'd0;
      decode_commit     <= 1'b0;
      decode_coef_low   <= 1'b0;
      decode_coef_high  <= 1'b0;
      decode_unmapped   <= 1'b0;
    end else begin
      execute <= access_start;
      if (access_start) begin
        decode_id        <= (page == 4'd0) && (word == 10'd0);
        decode_status    <= (page == 4'd0) && (word == 10'd1);
        decode_error     <= (page == 4'd0) && (word == 10'd2);
        decode_commit    <= (word == 10'd8);
        decode_coef_low  <= (word[9:7] == 3'b100) && !word[0];
        decode_coef_high <= (word[9:7] == 3'b100) && word[0];
        for (int k = 0; k < 4; k++) begin
          decode_out_select[k] <= (page == 4'd0) && (word == 10'(4 + k));
          decode_channel[k]    <= (page == 4'(k + 1));
        end
        for (int r = 0; r < 8; r++) begin
          decode_program[r] <= (word == 10'(r));
        end

        // Unmapped: a hole in the global page, a page above the channels, or
        // a channel offset outside its registers and coefficient words
        if (page == 4'd0) begin
          decode_unmapped <= (word == 10'd3) || (word > 10'd7);
        end else if (page > 4'd4) begin
          decode_unmapped <= 1'b1;
        end else begin
          decode_unmapped <= (word > 10'd8) && (word[9:7] != 3'b100);
        end
      end
    end
  end

  // Channel write strobes
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      program_write[c] = execute & access_write & decode_channel[c] & (|decode_program) & ~stat_pending[c];
      commit_write[c]  = execute & access_write & decode_channel[c] & decode_commit;
      abort_accept[c]  = commit_write[c] & access_wdata[1];
      commit_accept[c] = commit_write[c] & access_wdata[0] & (~stat_pending[c] | access_wdata[1]);
      reject[c]        = execute & access_write & decode_channel[c] & stat_pending[c]
                       & ((|decode_program) | (decode_commit & access_wdata[0] & ~access_wdata[1]));
    end
  end

  // Commit and abort pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_commit <= 4'd0;
      cfg_abort  <= 4'd0;
    end else begin
      cfg_commit <= commit_accept;
      cfg_abort  <= abort_accept;
    end
  end

  // Programmed sets, one gated bank per register
  for (genvar c = 0; c < 4; c++) begin : g_channel
    logic [7:0]  bank_enable;
    logic [7:0]  bank_clk;
    logic        write_staging_enable;
    logic        write_staging_clk;
    logic        read_staging_enable;
    logic        read_staging_clk;
    logic [3:0]  control;
    logic [23:0] in_size;
    logic [25:0] out_size;
    logic [18:0] h_step;
    logic [16:0] h_step_inv;
    logic [18:0] v_step;
    logic [21:0] peak;
    logic [11:0] peak_weight;
    logic [31:0] write_stage;
    logic [31:0] read_stage;

    for (genvar r = 0; r < 8; r++) begin : g_bank
      assign bank_enable[r] = program_write[c] & decode_program[r];

      clock_gate u_gate (
        .clk         (clk),
        .enable      (bank_enable[r]),
        .test_enable (scan_en),
        .gated_clk   (bank_clk[r])
      );
    end

    always_ff @(posedge bank_clk[0] or negedge rst_n) begin
      if (!rst_n) begin
        control <= '0;
      end else begin
        control <= {access_wdata[5:4], access_wdata[1:0]};
      end
    end

    always_ff @(posedge bank_clk[1] or negedge rst_n) begin
      if (!rst_n) begin
        in_size <= '0;
      end else begin
        in_size <= {access_wdata[27:16], access_wdata[11:0]};
      end
    end

    always_ff @(posedge bank_clk[2] or negedge rst_n) begin
      if (!rst_n) begin
        out_size <= '0;
      end else begin
        out_size <= {access_wdata[27:16], access_wdata[13:0]};
      end
    end

    always_ff @(posedge bank_clk[3] or negedge rst_n) begin
      if (!rst_n) begin
        h_step <= '0;
      end else begin
        h_step <= access_wdata[18:0];
      end
    end

    always_ff @(posedge bank_clk[4] or negedge rst_n) begin
      if (!rst_n) begin
        h_step_inv <= '0;
      end else begin
        h_step_inv <= access_wdata[16:0];
      end
    end

    always_ff @(posedge bank_clk[5] or negedge rst_n) begin
      if (!rst_n) begin
        v_step <= '0;
      end else begin
        v_step <= access_wdata[18:0];
      end
    end

    always_ff @(posedge bank_clk[6] or negedge rst_n) begin
      if (!rst_n) begin
        peak <= '0;
      end else begin
        peak <= {access_wdata[25:16], access_wdata[15:8], access_wdata[3:0]};
      end
    end

    always_ff @(posedge bank_clk[7] or negedge rst_n) begin
      if (!rst_n) begin
        peak_weight <= '0;
      end else begin
        peak_weight <= {access_wdata[14:12], access_wdata[10:8], access_wdata[6:4], access_wdata[2:0]};
      end
    end

    assign cfg_enable[c]      = control[0];
    assign cfg_two_stream[c]  = control[1];
    assign cfg_in_select[c]   = control[3:2];
    assign cfg_in_width[c]    = in_size[11:0];
    assign cfg_in_height[c]   = in_size[23:12];
    assign cfg_out_width[c]   = out_size[13:0];
    assign cfg_out_height[c]  = out_size[25:14];
    assign cfg_h_step[c]      = h_step;
    assign cfg_h_step_inv[c]  = h_step_inv;
    assign cfg_v_step[c]      = v_step;
    assign cfg_peak_gain[c]   = peak[3:0];
    assign cfg_peak_core[c]   = peak[11:4];
    assign cfg_peak_steep[c]  = peak[21:12];
    assign cfg_peak_weight[c] = peak_weight;

    // Coefficient staging
    assign write_staging_enable = execute & access_write & decode_channel[c] & decode_coef_low;
    assign read_staging_enable  = coef_finish & coef_req[c] & ~coef_write;

    clock_gate u_write_staging_gate (
      .clk         (clk),
      .enable      (write_staging_enable),
      .test_enable (scan_en),
      .gated_clk   (write_staging_clk)
    );

    clock_gate u_read_staging_gate (
      .clk         (clk),
      .enable      (read_staging_enable),
      .test_enable (scan_en),
      .gated_clk   (read_staging_clk)
    );

    always_ff @(posedge write_staging_clk or negedge rst_n) begin
      if (!rst_n) begin
        write_stage <= '0;
      end else begin
        write_stage <= access_wdata;
      end
    end

    always_ff @(posedge read_staging_clk or negedge rst_n) begin
      if (!rst_n) begin
        read_stage <= '0;
      end else begin
        read_stage <= coef_result[63:32];
      end
    end

    assign write_staging[c] = write_stage;
    assign read_staging[c]  = read_stage;
  end

  // Coefficient access to the selected channel
  assign coef_memory = execute & (|decode_channel)
                     & (access_write ? decode_coef_high : decode_coef_low);
  assign coef_finish = coef_wait & (|(coef_ack & coef_req));
  assign coef_refused_any = |(coef_refused & coef_req);

  always_comb begin
    coef_result = 64'd0;
    for (int c = 0; c < 4; c++) begin
      if (coef_req[c]) begin
        coef_result = coef_rdata[c];
      end
    end
    if (coef_refused_any) begin
      coef_result = 64'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_wait  <= 1'b0;
      coef_req   <= 4'd0;
      coef_write <= 1'b0;
      coef_addr  <= 6'd0;
    end else begin
      if (coef_memory) begin
        coef_wait  <= 1'b1;
        coef_req   <= decode_channel;
        coef_write <= access_write;
        coef_addr  <= access_address[8:3];
      end else if (coef_finish) begin
        coef_wait <= 1'b0;
        coef_req  <= 4'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (coef_memory) begin
      for (int c = 0; c < 4; c++) begin
        if (decode_channel[c]) begin
          coef_wdata <= {access_wdata, write_staging[c]};
        end
      end
    end
  end

  // Error flags: a new event wins over a clear in the same cycle
  assign error_clear = execute & access_write & decode_error;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      refuse[c] = coef_finish & coef_req[c] & coef_refused[c];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_refused  <= 4'd0;
      error_rejected <= 4'd0;
      error_line     <= 4'd0;
      error_address  <= 1'b0;
    end else begin
      error_refused  <= (error_refused & ~({4{error_clear}} & access_wdata[3:0])) | refuse;
      error_rejected <= (error_rejected & ~({4{error_clear}} & access_wdata[7:4])) | reject;
      error_line     <= (error_line & ~({4{error_clear}} & access_wdata[11:8])) | stat_line_error;
      error_address  <= (error_address & ~(error_clear & access_wdata[16])) | (execute & decode_unmapped);
    end
  end

  // Output selects
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_select_channel <= '0;
      out_select_enable  <= 4'd0;
      out_select_write   <= 4'd0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        out_select_write[k] <= execute & access_write & decode_out_select[k];
        if (execute && access_write && decode_out_select[k]) begin
          out_select_channel[k] <= access_wdata[1:0];
          out_select_enable[k]  <= access_wdata[4];
        end
      end
    end
  end

  // Read data
  always_comb begin
    register_rdata = 32'd0;
    if (decode_id) begin
      register_rdata = ID_VALUE;
    end
    if (decode_status) begin
      register_rdata = {16'd0, out_switch_pending, stat_enabled, stat_pending, stat_idle};
    end
    if (decode_error) begin
      register_rdata = {15'd0, error_address, 4'd0, error_line, error_rejected, error_refused};
    end
    for (int k = 0; k < 4; k++) begin
      if (decode_out_select[k]) begin
        register_rdata = {27'd0, out_select_enable[k], 2'd0, out_select_channel[k]};
      end
    end
    for (int c = 0; c < 4; c++) begin
      if (decode_channel[c]) begin
        case (1'b1)
          decode_program[0]: register_rdata = {26'd0, cfg_in_select[c], 2'd0, cfg_two_stream[c], cfg_enable[c]};
          decode_program[1]: register_rdata = {4'd0, cfg_in_height[c], 4'd0, cfg_in_width[c]};
          decode_program[2]: register_rdata = {4'd0, cfg_out_height[c], 2'd0, cfg_out_width[c]};
          decode_program[3]: register_rdata = {13'd0, cfg_h_step[c]};
          decode_program[4]: register_rdata = {15'd0, cfg_h_step_inv[c]};
          decode_program[5]: register_rdata = {13'd0, cfg_v_step[c]};
          decode_program[6]: register_rdata = {6'd0, cfg_peak_steep[c], cfg_peak_core[c], 4'd0, cfg_peak_gain[c]};
          decode_program[7]: register_rdata = {17'd0, cfg_peak_weight[c][11:9], 1'b0, cfg_peak_weight[c][8:6], 1'b0,
                                               cfg_peak_weight[c][5:3], 1'b0, cfg_peak_weight[c][2:0]};
          decode_commit:     register_rdata = {22'd0, stat_enabled[c], stat_idle[c], 7'd0, stat_pending[c]};
          decode_coef_high:  register_rdata = read_staging[c];
          default:           register_rdata = 32'd0;
        endcase
      end
    end
  end

  assign coef_rdata_low = coef_result[31:0];
  assign access_done  = (execute & ~coef_memory) | coef_finish;
  assign access_rdata = coef_wait ? coef_rdata_low : register_rdata;

endmodule
