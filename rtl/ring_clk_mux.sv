// Ring clock source: clk_ring, or scan_clk in test mode

module ring_clk_mux (
  input  logic clk_ring,
  input  logic scan_clk,
  input  logic tst_mode,
  output logic clk_out
);

  sg13g2_mux2_2 u_mux (
    .A0 (clk_ring),
    .A1 (scan_clk),
    .S  (tst_mode),
    .X  (clk_out)
  );

endmodule
