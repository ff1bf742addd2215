// Commit and sof cycles at each channel's ports, for builds of the engine testbench that list this file
module scaler_channel_probe #(
  parameter int CHANNEL = 0
) (
  input logic clk_core,
  input logic vin_valid,
  input logic vin_ready,
  input logic vin_sof,
  input logic vin_stream,
  input logic cfg_commit
);

  initial
    scaler_engine_tb.probe_attached = 1'b1;

  always @(posedge clk_core) begin
    if (cfg_commit)
      scaler_engine_tb.probe_commit_cycle[CHANNEL] = scaler_engine_tb.cycle;
    if (vin_valid && vin_ready && vin_sof)
      scaler_engine_tb.probe_sof_cycle[CHANNEL][vin_stream] = scaler_engine_tb.cycle;
  end

endmodule

bind scaler_engine_tb.dut.u_channel0 scaler_channel_probe #(.CHANNEL(0)) u_probe (.*);
bind scaler_engine_tb.dut.u_channel1 scaler_channel_probe #(.CHANNEL(1)) u_probe (.*);
bind scaler_engine_tb.dut.u_channel2 scaler_channel_probe #(.CHANNEL(2)) u_probe (.*);
bind scaler_engine_tb.dut.u_channel3 scaler_channel_probe #(.CHANNEL(3)) u_probe (.*);
