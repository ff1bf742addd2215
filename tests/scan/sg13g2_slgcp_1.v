// Clock gate cell for cycle-based netlist simulation, which the Liberty-derived models leave out
module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input GATE;
  input CLK;
  input SCE;

  reg enable;

  // Transparent while the clock is low, so the enable is held through the high phase
  always @(CLK or GATE or SCE)
    if (!CLK)
      enable = GATE | SCE;

  assign GCLK = CLK & enable;
endmodule
