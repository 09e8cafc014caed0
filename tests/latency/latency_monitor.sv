// Event log of a locked-bench run for the latency record: FIFO writes, lane
// starts with their tags, set counts, baseline and noise word writes,
// baseline flags, rpt_valid, and the settings transfer's write, copy load and
// capture. Bound into a copy of the bench by latency_test.sh.

module latency_monitor;
  longint dsp_cycle = 0;
  int log_file;
  logic [1:0] flags_before = 2'b00;
  logic valid_before = 1'b0;
  logic [31:0] sets_before = '0;

  initial log_file = $fopen("events.txt", "w");

  always @(posedge sonora_tb.dut.clk_dsp_root) dsp_cycle <= dsp_cycle + 1;

  always @(posedge sonora_tb.dut.clk_afe_root)
    if (sonora_tb.dut.u_rx.write === 1'b1) $fdisplay(log_file, "W %0.3f", $realtime);

  // Strobes sampled at the edge, so the cycle is the one in which they were
  // high. A memory holds the word from the cycle after its write strobe, and a
  // noise table write is a window-end update if upper_valid came before it.
  logic update_before = 1'b0;

  always @(posedge sonora_tb.dut.clk_dsp_root) begin
    update_before <= sonora_tb.dut.u_noise.upper_valid === 1'b1;
    if (sonora_tb.dut.u_lctl.lane_start_q === 1'b1)
      $fdisplay(log_file, "S %0d %0.3f %0d %0d %0d %0d %0d", dsp_cycle, $realtime,
        sonora_tb.dut.u_lctl.tag_q.group, sonora_tb.dut.u_lctl.tag_q.window, sonora_tb.dut.u_lctl.tag_q.index,
        sonora_tb.dut.u_lctl.tag_q.last, sonora_tb.dut.u_lctl.tag_q.calibrate);
    if (sonora_tb.dut.u_corr.base_write === 1'b1 && sonora_tb.dut.u_corr.base_enable === 1'b1)
      $fdisplay(log_file, "B %0d", dsp_cycle + 1);
    if (sonora_tb.dut.u_noise.table_write === 1'b1 && sonora_tb.dut.u_noise.table_enable === 1'b1 && update_before)
      $fdisplay(log_file, "N %0d", dsp_cycle + 1);
  end

  // Values read just after the edge, so the cycle is the first that holds them
  always @(posedge sonora_tb.dut.clk_dsp_root) begin
    #0.01;
    if (sonora_tb.dut.base_valid !== flags_before)
      $fdisplay(log_file, "F %0d %b %b", dsp_cycle, flags_before, sonora_tb.dut.base_valid);
    flags_before = sonora_tb.dut.base_valid;
    if (sonora_tb.dut.rpt_valid === 1'b1 && valid_before !== 1'b1) $fdisplay(log_file, "R %0d", dsp_cycle);
    valid_before = sonora_tb.dut.rpt_valid;
    if (sonora_tb.dut.sets_count !== sets_before) $fdisplay(log_file, "C %0d", dsp_cycle);
    sets_before = sonora_tb.dut.sets_count;
  end

  always @(posedge sonora_tb.dut.clk_ring_root) begin
    if (sonora_tb.dut.u_ring.settings_write === 1'b1) $fdisplay(log_file, "SW %0.3f", $realtime);
    if (sonora_tb.dut.u_ring.settings_load === 1'b1) $fdisplay(log_file, "SL %0.3f", $realtime);
  end

  always @(posedge sonora_tb.dut.clk_afe_root)
    if (sonora_tb.dut.u_seq.capture === 1'b1) $fdisplay(log_file, "SC %0.3f", $realtime);

  always @(negedge sonora_tb.dut.rst_dsp_n) $fdisplay(log_file, "RD %0.3f", $realtime);
  always @(negedge sonora_tb.dut.rst_afe_n) $fdisplay(log_file, "RA %0.3f", $realtime);
  always @(negedge sonora_tb.dut.rst_ring_n) $fdisplay(log_file, "RR %0.3f", $realtime);
endmodule

bind sonora_tb latency_monitor latency_log();
