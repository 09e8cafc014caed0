// Reference histories, broadcast to the lanes one tap a cycle.
// Both histories shift when a set is taken, so h_r[0] is the reference of the set
// being processed. ref_word = {r, k} selects h_r[k] for the next cycle, and the
// registered stream goes to every lane.

module ref_hist
  import sonora_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        ref_shift,
  input  logic [23:0] ref_samples,
  input  logic [3:0]  ref_word,
  output logic [11:0] ref_stream
);

  logic [11:0] history [N_REFS][N_TAPS];

  // histories
  logic history_clk;

  clock_gate u_history_gate (
    .clk         (clk),
    .enable      (!rst_n || ref_shift),
    .test_enable (scan_en),
    .gclk        (history_clk)
  );

  always_ff @(posedge history_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int r = 0; r < N_REFS; r++) begin
        for (int k = 0; k < N_TAPS; k++) begin
          history[r][k] <= '0;
        end
      end
    end else begin
      for (int r = 0; r < N_REFS; r++) begin
        history[r][0] <= ref_samples[12*r+11 -: 12];
        for (int k = 1; k < N_TAPS; k++) begin
          history[r][k] <= history[r][k-1];
        end
      end
    end
  end

  // stream
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_stream <= '0;
    end else begin
      ref_stream <= history[ref_word[3]][ref_word[2:0]];
    end
  end

endmodule
