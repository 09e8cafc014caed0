// Clock gate activity, bound into every clock_gate of the gated sources

package gate_count_pkg;

  // per gate, by hierarchical name
  int cycles[string];
  int enabled[string];
  int openings[string];
  int closings[string];
  int edges[string];
  int test_edges[string];
  int test_only_edges[string];
  logic enable_now[string];

  // The sixteen register-group gates, below the top instance
  localparam int GATES = 16;
  localparam string GATE_NAMES [GATES] = '{
    "u_corr.u_iq.g_bank.u_bank_gate",
    "u_corr.u_iq.g_queue.u_queue_gate",
    "u_corr.u_held_gate",
    "u_corr.u_wdata_gate",
    "u_corr.u_measured_gate",
    "u_corr.u_magnitude_gate",
    "u_corr.u_amplitude_gate",
    "u_lctl.u_set_gate",
    "u_lctl.u_count_gate",
    "u_refs.u_history_gate",
    "u_cent.u_wdata_gate",
    "u_cent.u_search_gate",
    "u_cent.u_axis_gate",
    "u_cent.u_position_gate",
    "u_cent.u_divider.u_divide_gate",
    "u_tbl.u_data_gate"
  };

  function automatic string gate_key(string top, int index);
    return {top, ".", GATE_NAMES[index]};
  endfunction

  // Gate activity as one line each, and the number of gates that never
  // opened or never closed, or were open on more than half the cycles. A
  // gate held open changes no output, so only its activity shows it.
  function automatic int report(string top);
    int idle = 0;
    for (int index = 0; index < GATES; index++) begin
      string key = gate_key(top, index);
      if (!cycles.exists(key)) begin
        $display("GATING FAIL: gate %s not found", key);
        idle++;
        continue;
      end
      $display("gate %-34s enabled %8d of %8d cycles (%.4f), opened %7d, closed %7d times",
               GATE_NAMES[index], enabled[key], cycles[key], real'(enabled[key]) / real'(cycles[key]),
               openings[key], closings[key]);
      if (openings[key] == 0 || closings[key] == 0) begin
        $display("GATING FAIL: gate %s never opened or never closed", GATE_NAMES[index]);
        idle++;
      end else if (2 * enabled[key] > cycles[key]) begin
        $display("GATING FAIL: gate %s open on %0d of %0d cycles", GATE_NAMES[index], enabled[key], cycles[key]);
        idle++;
      end
    end
    return idle;
  endfunction

endpackage

module gate_monitor (
  input logic clk,
  input logic enable,
  input logic test_enable,
  input logic gclk
);

  string key;
  logic last_enable = 1'b0;

  // The latch follows the enable while the clock is low, so the value just
  // after the falling edge is the one the next rising edge passes, unless
  // an asynchronous input moves it within the low phase.
  initial begin
    key = $sformatf("%m");
    key = key.substr(0, key.len() - 11);
    gate_count_pkg::cycles[key] = 0;
    gate_count_pkg::enabled[key] = 0;
    gate_count_pkg::openings[key] = 0;
    gate_count_pkg::closings[key] = 0;
    gate_count_pkg::edges[key] = 0;
    gate_count_pkg::test_edges[key] = 0;
    gate_count_pkg::test_only_edges[key] = 0;
    gate_count_pkg::enable_now[key] = enable;
  end

  always @(enable)
    gate_count_pkg::enable_now[key] = enable;

  always @(negedge clk) begin
    gate_count_pkg::cycles[key]++;
    if (enable === 1'b1)
      gate_count_pkg::enabled[key]++;
    if (enable === 1'b1 && last_enable !== 1'b1)
      gate_count_pkg::openings[key]++;
    if (enable !== 1'b1 && last_enable === 1'b1)
      gate_count_pkg::closings[key]++;
    last_enable <= enable;
  end

  always @(posedge gclk) begin
    gate_count_pkg::edges[key]++;
    if (test_enable === 1'b1)
      gate_count_pkg::test_edges[key]++;
    if (test_enable === 1'b1 && enable !== 1'b1)
      gate_count_pkg::test_only_edges[key]++;
  end

endmodule

bind clock_gate gate_monitor u_monitor (
  .clk         (clk),
  .enable      (enable),
  .test_enable (test_enable),
  .gclk        (gclk)
);
