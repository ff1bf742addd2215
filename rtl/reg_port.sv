// Register port, clk_reg side
//
// The requester's pins are captured in port registers every cycle. A request
// that the port sees while it is idle and the crossing is free starts one
// transfer through the crossing. reg_ack and the read data are loaded in the
// cycle in which the crossing's synchronized acknowledge is seen; the
// crossing then drops its request, and reg_ack falls once reg_req is low.
module reg_port (
  input  logic        clk,
  input  logic        rst_n,

  // requester pins
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:2] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // crossing, clk_reg side
  input  logic        cross_ready,
  output logic        cross_start,
  output logic        cross_write,
  output logic [15:2] cross_address,
  output logic [31:0] cross_wdata,
  input  logic        cross_acknowledge,
  output logic        cross_taken,
  input  logic [31:0] cross_rdata
);

  logic request;
  logic busy;
  logic capture;

  // Port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else begin
      request <= reg_req;
    end
  end

  always_ff @(posedge clk) begin
    cross_write   <= reg_write;
    cross_address <= reg_addr;
    cross_wdata   <= reg_wdata;
  end

  // Transfer start and end
  assign cross_start = request & ~busy & ~reg_ack & cross_ready;
  assign capture     = busy & ~reg_ack & cross_acknowledge;
  assign cross_taken = busy & reg_ack;

  // Handshake state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy    <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      if (cross_start) begin
        busy <= 1'b1;
      end else if (cross_taken) begin
        busy <= 1'b0;
      end

      if (capture) begin
        reg_ack <= 1'b1;
      end else if (!request) begin
        reg_ack <= 1'b0;
      end
    end
  end

  // Read data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_rdata <= 32'd0;
    end else if (capture) begin
      reg_rdata <= cross_rdata;
    end
  end

endmodule
