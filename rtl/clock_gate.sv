// Latch-based clock gate with test enable
//
// A gate whose registers have a reset, asynchronous or synchronous, takes
// that reset into its enable, so that the registers see clock edges through a
// reset like the free-running ones. Simulation starts them from random values, and an
// asynchronous reset that is already low at the start has no edge to act on.

module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);

  sg13g2_slgcp_1 u_cell (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (test_enable),
    .GCLK (gclk)
  );

endmodule
