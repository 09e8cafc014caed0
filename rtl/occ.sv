// Clock controller of one fast domain: functional bypass, scan clock gate and
// capture pulse gate. With tst_mode = 0 the functional clock passes straight
// through u_bypass. In test mode scan_clk passes while scan_en is 1, and after a
// rising edge of the synchronized trigger the pulse gate lets one or two whole
// functional pulses through, as programmed in u_count_flop through the chain.

module occ (
  input  logic clk_func,
  input  logic scan_clk,
  input  logic tst_mode,
  input  logic scan_en,
  input  logic trig,
  input  logic rst_n,
  output logic clk_out
);

  logic trigger_synced;
  logic trigger_last;
  logic scan_en_synced;
  logic [1:0] pulse_count;
  logic two_pulses;
  logic pulse_enable;
  logic scan_gclk;
  logic pulse_gclk;
  logic switch_clk;

  // controller flops on the raw clock, kept out of the scan chains
  sync_bit u_trigger_sync (
    .clk   (clk_func),
    .rst_n (rst_n),
    .d     (trig),
    .q     (trigger_synced)
  );

  sync_bit u_scan_en_sync (
    .clk   (clk_func),
    .rst_n (rst_n),
    .d     (scan_en),
    .q     (scan_en_synced)
  );

  always_ff @(posedge clk_func or negedge rst_n) begin
    if (!rst_n) begin
      trigger_last <= 1'b0;
    end else begin
      trigger_last <= trigger_synced;
    end
  end

  always_ff @(posedge clk_func or negedge rst_n) begin
    if (!rst_n) begin
      pulse_count <= 2'd0;
    end else if (trigger_synced && !trigger_last && !scan_en_synced) begin
      pulse_count <= two_pulses ? 2'd2 : 2'd1;
    end else if (pulse_count != 2'd0) begin
      pulse_count <= pulse_count - 2'd1;
    end
  end

  assign pulse_enable = pulse_count != 2'd0;

  // The pulse count is loaded only through the scan chain. A kit scan flop
  // with D tied to Q keeps synthesis from folding it to a constant.
  sg13g2_sdfrbpq_1 u_count_flop (
    .CLK     (clk_out),
    .D       (two_pulses),
    .RESET_B (rst_n),
    .SCD     (1'b0),
    .SCE     (1'b0),
    .Q       (two_pulses)
  );

  // clock path
  sg13g2_lgcp_1 u_scan_gate (
    .CLK  (scan_clk),
    .GATE (scan_en),
    .GCLK (scan_gclk)
  );

  sg13g2_lgcp_1 u_pulse_gate (
    .CLK  (clk_func),
    .GATE (pulse_enable),
    .GCLK (pulse_gclk)
  );

  sg13g2_or2_2 u_switch (
    .A (scan_gclk),
    .B (pulse_gclk),
    .X (switch_clk)
  );

  sg13g2_mux2_2 u_bypass (
    .A0 (clk_func),
    .A1 (switch_clk),
    .S  (tst_mode),
    .X  (clk_out)
  );

endmodule
