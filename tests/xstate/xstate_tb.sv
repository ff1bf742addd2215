// Four-state check: no control output of the engine is unknown once reset has been applied
`timescale 1ns/1ps

module xstate_tb;

  localparam int RESET_CYCLES = 8;
  localparam int RUN_CYCLES   = 400;

  logic        clk_core = 1'b0;
  logic        clk_reg  = 1'b0;
  logic        rst_core_n;
  logic        rst_reg_n;

  logic [3:0]       vin_valid;
  logic [3:0]       vin_sof;
  logic [3:0]       vin_eol;
  logic [3:0]       vin_stream;
  logic [3:0][19:0] vin_data;
  logic [3:0]       vin_ready;
  logic [3:0]       vout_valid;
  logic [3:0]       vout_sof;
  logic [3:0]       vout_eol;
  logic [3:0]       vout_stream;
  logic [3:0][19:0] vout_data;
  logic [3:0]       vout_ready;

  logic        reg_req;
  logic        reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  logic        scan_en;
  logic        scan_mode;
  logic [18:0] scan_in;
  logic [18:0] scan_out;

  int unsigned failures = 0;
  int unsigned samples = 0;
  bit          checking = 1'b0;

  always #5 clk_core = ~clk_core;
  always #10 clk_reg = ~clk_reg;

  scaler_engine dut (
    .clk_core     (clk_core),
    .clk_reg      (clk_reg),
    .rst_core_n   (rst_core_n),
    .rst_reg_n    (rst_reg_n),
    .vin0_valid   (vin_valid[0]),
    .vin0_sof     (vin_sof[0]),
    .vin0_eol     (vin_eol[0]),
    .vin0_stream  (vin_stream[0]),
    .vin0_data    (vin_data[0]),
    .vin0_ready   (vin_ready[0]),
    .vin1_valid   (vin_valid[1]),
    .vin1_sof     (vin_sof[1]),
    .vin1_eol     (vin_eol[1]),
    .vin1_stream  (vin_stream[1]),
    .vin1_data    (vin_data[1]),
    .vin1_ready   (vin_ready[1]),
    .vin2_valid   (vin_valid[2]),
    .vin2_sof     (vin_sof[2]),
    .vin2_eol     (vin_eol[2]),
    .vin2_stream  (vin_stream[2]),
    .vin2_data    (vin_data[2]),
    .vin2_ready   (vin_ready[2]),
    .vin3_valid   (vin_valid[3]),
    .vin3_sof     (vin_sof[3]),
    .vin3_eol     (vin_eol[3]),
    .vin3_stream  (vin_stream[3]),
    .vin3_data    (vin_data[3]),
    .vin3_ready   (vin_ready[3]),
    .vout0_valid  (vout_valid[0]),
    .vout0_sof    (vout_sof[0]),
    .vout0_eol    (vout_eol[0]),
    .vout0_stream (vout_stream[0]),
    .vout0_data   (vout_data[0]),
    .vout0_ready  (vout_ready[0]),
    .vout1_valid  (vout_valid[1]),
    .vout1_sof    (vout_sof[1]),
    .vout1_eol    (vout_eol[1]),
    .vout1_stream (vout_stream[1]),
    .vout1_data   (vout_data[1]),
    .vout1_ready  (vout_ready[1]),
    .vout2_valid  (vout_valid[2]),
    .vout2_sof    (vout_sof[2]),
    .vout2_eol    (vout_eol[2]),
    .vout2_stream (vout_stream[2]),
    .vout2_data   (vout_data[2]),
    .vout2_ready  (vout_ready[2]),
    .vout3_valid  (vout_valid[3]),
    .vout3_sof    (vout_sof[3]),
    .vout3_eol    (vout_eol[3]),
    .vout3_stream (vout_stream[3]),
    .vout3_data   (vout_data[3]),
    .vout3_ready  (vout_ready[3]),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Control outputs, the top's ports and each partition's status and coefficient handshake
  function automatic bit control_unknown(output string which);
    which = "";
    for (int k = 0; k < 4; k++) begin
      if ($isunknown(vin_ready[k]))      which = {which, $sformatf(" vin%0d_ready", k)};
      if ($isunknown(vout_valid[k]))     which = {which, $sformatf(" vout%0d_valid", k)};
      if ($isunknown(vout_sof[k]))       which = {which, $sformatf(" vout%0d_sof", k)};
      if ($isunknown(vout_eol[k]))       which = {which, $sformatf(" vout%0d_eol", k)};
    end
    if ($isunknown(reg_ack))             which = {which, " reg_ack"};
    if ($isunknown(dut.u_channel0.stat_pending) || $isunknown(dut.u_channel0.stat_idle) ||
        $isunknown(dut.u_channel0.stat_enabled) || $isunknown(dut.u_channel0.stat_in_tag) ||
        $isunknown(dut.u_channel0.stat_line_error) || $isunknown(dut.u_channel0.stat_in_select))
                                         which = {which, " u_channel0.stat_*"};
    if ($isunknown(dut.u_channel1.stat_pending) || $isunknown(dut.u_channel1.stat_idle) ||
        $isunknown(dut.u_channel1.stat_enabled) || $isunknown(dut.u_channel1.stat_in_tag) ||
        $isunknown(dut.u_channel1.stat_line_error) || $isunknown(dut.u_channel1.stat_in_select))
                                         which = {which, " u_channel1.stat_*"};
    if ($isunknown(dut.u_channel2.stat_pending) || $isunknown(dut.u_channel2.stat_idle) ||
        $isunknown(dut.u_channel2.stat_enabled) || $isunknown(dut.u_channel2.stat_in_tag) ||
        $isunknown(dut.u_channel2.stat_line_error) || $isunknown(dut.u_channel2.stat_in_select))
                                         which = {which, " u_channel2.stat_*"};
    if ($isunknown(dut.u_channel3.stat_pending) || $isunknown(dut.u_channel3.stat_idle) ||
        $isunknown(dut.u_channel3.stat_enabled) || $isunknown(dut.u_channel3.stat_in_tag) ||
        $isunknown(dut.u_channel3.stat_line_error) || $isunknown(dut.u_channel3.stat_in_select))
                                         which = {which, " u_channel3.stat_*"};
    if ($isunknown(dut.u_channel0.coef_ack)) which = {which, " u_channel0.coef_ack"};
    if ($isunknown(dut.u_channel1.coef_ack)) which = {which, " u_channel1.coef_ack"};
    if ($isunknown(dut.u_channel2.coef_ack)) which = {which, " u_channel2.coef_ack"};
    if ($isunknown(dut.u_channel3.coef_ack)) which = {which, " u_channel3.coef_ack"};
    return which != "";
  endfunction

  // Sampled on the falling core edge, away from every register update
  always @(negedge clk_core) begin
    string which;
    if (checking) begin
      samples++;
      if (control_unknown(which)) begin
        failures++;
        if (failures <= 10) begin
          $display("xstate: unknown at %0t:%s", $realtime, which);
        end
      end
    end
  end

  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int unsigned wait_cycles = 0;
    @(posedge clk_reg);
    reg_write <= write;
    reg_addr  <= address;
    reg_wdata <= write ? data : 'x;
    reg_req   <= 1'b1;
    while (reg_ack !== 1'b1 && wait_cycles < 200) begin
      @(posedge clk_reg);
      wait_cycles++;
    end
    read_data = reg_rdata;
    if (reg_ack !== 1'b1) begin
      $display("xstate: no reg_ack to the access at 0x%04h", address);
      failures++;
    end
    reg_req   <= 1'b0;
    reg_write <= 'x;
    reg_addr  <= 'x;
    reg_wdata <= 'x;
    wait_cycles = 0;
    while (reg_ack !== 1'b0 && wait_cycles < 200) begin
      @(posedge clk_reg);
      wait_cycles++;
    end
  endtask

  initial begin
    logic [31:0] read_data;

    $timeformat(-9, 0, " ns", 0);

    // Reset with every input but the test controls unknown
    rst_core_n = 1'b0;
    rst_reg_n  = 1'b0;
    scan_en    = 1'b0;
    scan_mode  = 1'b0;
    scan_in    = 'x;
    vin_valid  = 'x;
    vin_sof    = 'x;
    vin_eol    = 'x;
    vin_stream = 'x;
    vin_data   = 'x;
    vout_ready = 'x;
    reg_req    = 'x;
    reg_write  = 'x;
    reg_addr   = 'x;
    reg_wdata  = 'x;
    repeat (RESET_CYCLES) @(posedge clk_reg);
    checking = 1'b1;
    repeat (RESET_CYCLES) @(posedge clk_reg);

    // Idle handshakes, data left unknown
    vin_valid  = '0;
    vout_ready = '1;
    reg_req    = 1'b0;
    repeat (2) @(posedge clk_reg);
    rst_core_n = 1'b1;
    rst_reg_n  = 1'b1;
    repeat (RUN_CYCLES / 2) @(posedge clk_core);

    // One read and one write through the register port
    reg_access(1'b0, 16'h0000, 'x, read_data);
    if (read_data !== 32'h5CA1_0001) begin
      $display("xstate: ID read 0x%08h, expected 0x5CA10001", read_data);
      failures++;
    end
    reg_access(1'b1, 16'h0010, 32'h0000_0000, read_data);

    // Unknown pixels offered to every input while the channels stay disabled
    vin_valid = '1;
    repeat (RUN_CYCLES / 2) @(posedge clk_core);
    checking = 1'b0;

    if (samples == 0) begin
      $error("xstate: FAIL, nothing was sampled");
    end else if (failures != 0) begin
      $error("xstate: FAIL, %0d of %0d samples had an unknown control output", failures, samples);
    end else begin
      $display("xstate: PASS, %0d core cycles sampled, 0 unknown control outputs", samples);
    end
    $finish;
  end

endmodule
