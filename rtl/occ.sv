// Clock controller of one fast domain. The functional clock and the capture
// pulses take the same cells from the pin: the pulse gate, held open while
// tst_mode is 0, and the switch. In test mode scan_clk passes while scan_en is
// 1, and after a rising edge of the synchronized trigger the pulse gate lets
// one or two whole functional pulses through, as programmed in u_count_flop.
// A shift arms the trigger, so each shift allows one capture.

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
  logic trigger_armed;
  logic scan_en_synced;
  logic [1:0] pulse_count;
  logic two_pulses;
  logic pulse_open;
  logic scan_open;
  logic scan_gclk;
  logic pulse_gclk;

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

  // A trigger edge after reset or a second edge in one capture window is
  // ignored, so the chains never see extra pulses.
  always_ff @(posedge clk_func or negedge rst_n) begin
    if (!rst_n) begin
      trigger_armed <= 1'b0;
    end else if (scan_en_synced) begin
      trigger_armed <= 1'b1;
    end else if (trigger_synced && !trigger_last) begin
      trigger_armed <= 1'b0;
    end
  end

  always_ff @(posedge clk_func or negedge rst_n) begin
    if (!rst_n) begin
      pulse_count <= 2'd0;
    end else if (trigger_synced && !trigger_last && !scan_en_synced && trigger_armed) begin
      pulse_count <= two_pulses ? 2'd2 : 2'd1;
    end else if (pulse_count != 2'd0) begin
      pulse_count <= pulse_count - 2'd1;
    end
  end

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

  // gate enables
  assign pulse_open = !tst_mode || pulse_count != 2'd0;
  assign scan_open = tst_mode && scan_en;

  // clock path
  sg13g2_lgcp_1 u_pulse_gate (
    .CLK  (clk_func),
    .GATE (pulse_open),
    .GCLK (pulse_gclk)
  );

  sg13g2_lgcp_1 u_scan_gate (
    .CLK  (scan_clk),
    .GATE (scan_open),
    .GCLK (scan_gclk)
  );

  sg13g2_or2_2 u_switch (
    .A (pulse_gclk),
    .B (scan_gclk),
    .X (clk_out)
  );

endmodule
