// Coefficient memory with its arbitration, the held word 0 and the vertical shadow
//
// The single-port macro serves, in order of priority, the horizontal filter's reads, the vertical
// prefetch, the border-sum reads and the register port, one access per cycle. The horizontal filter
// never waits: it reads in the cycle its token moves on and holds the macro output while it stalls.
// Every other requester registers the macro output in the cycle after its read.
module coef_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        flush,

  input  logic        access_allowed,
  input  logic        coef_req,
  input  logic        coef_write,
  input  logic [5:0]  coef_addr,
  input  logic [63:0] coef_wdata,
  output logic        coef_ack,
  output logic        coef_refused,
  output logic [63:0] coef_rdata,

  input  logic        vcoef_req,
  input  logic [4:0]  vcoef_phase,
  output logic        vcoef_ack,
  output logic [39:0] vcoef_word,

  input  logic        hcoef_read,
  input  logic [4:0]  hcoef_phase,
  input  logic        hcoef_hold,
  input  logic        bcoef_req,
  input  logic [4:0]  bcoef_phase,
  output logic        bcoef_grant,
  output logic [63:0] coef_data,
  output logic [63:0] coef_word0
);

  typedef enum logic [1:0] {
    REG_IDLE,
    REG_WAIT,
    REG_READ,
    REG_DONE
  } reg_state_t;

  // Register access pin registers

  logic        req_pin;
  logic        write_pin;
  logic [5:0]  addr_pin;
  logic [63:0] wdata_pin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_pin <= 1'b0;
    end else begin
      req_pin <= coef_req;
    end
  end

  always_ff @(posedge clk) begin
    write_pin <= coef_write;
    addr_pin <= coef_addr;
    wdata_pin <= coef_wdata;
  end

  // Arbitration

  reg_state_t reg_state;
  logic       vertical_busy;
  logic       horizontal_busy;
  logic       vertical_grant;
  logic       border_grant;
  logic       register_grant;
  logic       register_want;
  logic       vertical_want;

  logic       mem_enable;
  logic       mem_write;
  logic [5:0] mem_address;

  assign horizontal_busy = hcoef_read | hcoef_hold;
  assign vertical_want = vcoef_req & ~vertical_busy & ~vcoef_ack;
  assign register_want = (reg_state == REG_WAIT) & access_allowed;

  assign vertical_grant = ~horizontal_busy & vertical_want;
  assign border_grant = ~horizontal_busy & ~vertical_want & bcoef_req;
  assign register_grant = ~horizontal_busy & ~vertical_want & ~bcoef_req & register_want;
  assign bcoef_grant = border_grant;

  assign mem_enable = hcoef_read | vertical_grant | border_grant | register_grant;
  assign mem_write = register_grant & write_pin;

  always_comb begin
    if (hcoef_read) begin
      mem_address = {1'b0, hcoef_phase};
    end else if (vertical_grant) begin
      mem_address = {1'b1, vcoef_phase};
    end else if (border_grant) begin
      mem_address = {1'b0, bcoef_phase};
    end else begin
      mem_address = addr_pin;
    end
  end

  sram_64x64 u_memory (
    .clk        (clk),
    .enable     (mem_enable),
    .write      (mem_write),
    .address    (mem_address),
    .write_data (wdata_pin),
    .read_data  (coef_data)
  );

  // Vertical shadow

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vertical_busy <= 1'b0;
      vcoef_ack <= 1'b0;
    end else if (flush) begin
      vertical_busy <= 1'b0;
      vcoef_ack <= 1'b0;
    end else begin
      vertical_busy <= vertical_grant;
      vcoef_ack <= vertical_busy;
    end
  end

  always_ff @(posedge clk) begin
    if (vertical_busy) begin
      vcoef_word <= coef_data[39:0];
    end
  end

  // Register port

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_state <= REG_IDLE;
      coef_ack <= 1'b0;
      coef_refused <= 1'b0;
    end else begin
      coef_ack <= 1'b0;
      case (reg_state)
        REG_IDLE: begin
          if (req_pin) begin
            if (access_allowed) begin
              reg_state <= REG_WAIT;
            end else begin
              reg_state <= REG_DONE;
              coef_ack <= 1'b1;
              coef_refused <= 1'b1;
            end
          end
        end
        REG_WAIT: begin
          if (~access_allowed) begin
            reg_state <= REG_DONE;
            coef_ack <= 1'b1;
            coef_refused <= 1'b1;
          end else if (register_grant) begin
            if (write_pin) begin
              reg_state <= REG_DONE;
              coef_ack <= 1'b1;
              coef_refused <= 1'b0;
            end else begin
              reg_state <= REG_READ;
            end
          end
        end
        REG_READ: begin
          reg_state <= REG_DONE;
          coef_ack <= 1'b1;
          coef_refused <= 1'b0;
        end
        default: begin
          if (~req_pin & ~coef_ack) begin
            reg_state <= REG_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reg_state == REG_READ) begin
      coef_rdata <= coef_data;
    end else if (reg_state != REG_DONE) begin
      coef_rdata <= 64'd0;
    end
  end

  // Held word 0, loaded only by register writes, so its bank is clock gated

  logic word0_load;
  logic word0_clk;

  assign word0_load = register_grant & write_pin & (addr_pin == 6'd0);

  clock_gate u_word0_gate (
    .clk         (clk),
    .enable      (word0_load),
    .test_enable (scan_en),
    .gated_clk   (word0_clk)
  );

  always_ff @(posedge word0_clk) begin
    coef_word0 <= wdata_pin;
  end

  // Checks

  logic access_clash;

  assign access_clash = (hcoef_read & (vertical_grant | border_grant | register_grant))
                      | (vertical_grant & (border_grant | register_grant))
                      | (border_grant & register_grant)
                      | (hcoef_hold & mem_enable);

  assert property (@(posedge clk) disable iff (!rst_n) !access_clash);

endmodule
