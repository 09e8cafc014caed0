// Clock gates for the activity simulation, which the Liberty functions leave out

module sg13g2_slgcp_1(GCLK, CLK, GATE, SCE);
  output GCLK;
  input CLK;
  input GATE;
  input SCE;
  reg enable;

  always_latch
    if (!CLK) enable = GATE | SCE;

  assign GCLK = CLK & enable;
endmodule

module sg13g2_lgcp_1(GCLK, CLK, GATE);
  output GCLK;
  input CLK;
  input GATE;
  reg enable;

  always_latch
    if (!CLK) enable = GATE;

  assign GCLK = CLK & enable;
endmodule
