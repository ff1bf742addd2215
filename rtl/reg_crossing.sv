// Register access crossing between clk_reg and clk_core
//
// One access at a time crosses on a four-phase handshake: the clk_reg side
// holds address, data and write flag under a request level, and the core
// copies them when its synchronized request rises, makes the access and
// raises an acknowledge level with the read data held beside it. The held
// registers have no reset and load only while their own side is idle, so a
// reset of either domain leaves the other side a stable copy. The core reset
// clears no register of the clk_reg side: it clears the acknowledge, and the
// clk_reg side sees that only through the acknowledge synchronizer, so an
// access held over a core reset is acknowledged once the core has made it
// again on the reset values.
module reg_crossing (
  // clk_reg side
  input  logic        clk_reg,
  input  logic        rst_reg_n,
  output logic        port_ready,
  input  logic        port_start,
  input  logic        port_write,
  input  logic [15:2] port_address,
  input  logic [31:0] port_wdata,
  output logic        port_acknowledge,
  input  logic        port_taken,
  output logic [31:0] port_rdata,

  // clk_core side
  input  logic        clk_core,
  input  logic        rst_core_n,
  output logic        access_start,
  output logic        access_write,
  output logic [15:2] access_address,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata
);

  logic        request;
  logic        request_sync;
  logic        acknowledge;
  logic        acknowledge_sync;
  logic        idle;
  logic        held_write;
  logic [15:2] held_address;
  logic [31:0] held_wdata;
  logic [31:0] held_rdata;
  logic        busy;
  logic        withdrawn;
  logic        take;

  // Request level, clk_reg side
  //
  // The request drops once the port has taken the acknowledge.
  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      request <= 1'b0;
      idle    <= 1'b0;
    end else begin
      idle <= ~request & ~acknowledge_sync & ~port_start;
      if (port_start) begin
        request <= 1'b1;
      end else if (port_taken) begin
        request <= 1'b0;
      end
    end
  end

  // Held request, loaded only when this side is idle
  always_ff @(posedge clk_reg) begin
    if (port_start) begin
      held_write   <= port_write;
      held_address <= port_address;
      held_wdata   <= port_wdata;
    end
  end

  sync_bit u_acknowledge_sync (
    .clk      (clk_reg),
    .rst_n    (rst_reg_n),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  assign port_ready       = idle & ~request;
  assign port_acknowledge = request & acknowledge_sync;
  assign port_rdata       = held_rdata;

  // Request synchronizer, clk_core side
  sync_bit u_request_sync (
    .clk      (clk_core),
    .rst_n    (rst_core_n),
    .data_in  (request),
    .data_out (request_sync)
  );

  assign take = request_sync & ~busy & ~acknowledge;

  // Core copy of the request
  always_ff @(posedge clk_core) begin
    if (take) begin
      access_write   <= held_write;
      access_address <= held_address;
      access_wdata   <= held_wdata;
    end
  end

  // Core handshake state
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      access_start <= 1'b0;
      busy         <= 1'b0;
      withdrawn    <= 1'b0;
      acknowledge  <= 1'b0;
    end else begin
      access_start <= take;

      if (take) begin
        busy <= 1'b1;
      end else if (access_done) begin
        busy <= 1'b0;
      end

      // A request that falls while its access runs was dropped by a
      // register-port reset, so the access ends without an acknowledge
      if (busy && access_done) begin
        withdrawn <= 1'b0;
      end else if (busy && !request_sync) begin
        withdrawn <= 1'b1;
      end

      if (busy && access_done) begin
        acknowledge <= request_sync & ~withdrawn;
      end else if (!request_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // Read data, held while the acknowledge is up
  always_ff @(posedge clk_core) begin
    if (busy && access_done) begin
      held_rdata <= access_rdata;
    end
  end

endmodule
