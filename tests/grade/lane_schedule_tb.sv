// One lane and the lane controller taking sets back to back from a FIFO that
// is never empty, all of one group, so that every word is reused at the
// shortest distance the controller allows. The bank monitor checks the
// words, and the bench checks that a set starts at most every 48 cycles.

module lane_schedule_tb;
  import sonora_pkg::*;

  localparam int SETS = 40;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #3.125 clk = ~clk;

  logic         rd_valid = 1'b0;
  logic         rd_pop;
  logic [119:0] rd_samples;
  tag_t         rd_tag;
  logic         dsp_ready;
  logic         clear_active;
  logic [7:0]   clear_addr;
  logic         clean_valid;
  logic [95:0]  clean_samples;
  tag_t         clean_tag;
  logic [31:0]  sets_count;
  logic [15:0]  dropped_count;
  logic         lane_start;
  logic [3:0]   lane_group;
  logic [3:0]   lane_mu;
  logic [95:0]  lane_samples;
  logic [95:0]  lane_clean;
  logic         ref_shift;
  logic [23:0]  ref_samples;
  logic [3:0]   ref_word;
  logic [11:0]  ref_stream;

  lane_ctl u_lctl (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .rd_valid      (rd_valid),
    .rd_pop        (rd_pop),
    .rd_samples    (rd_samples),
    .rd_tag        (rd_tag),
    .dsp_ready     (dsp_ready),
    .clear_active  (clear_active),
    .clear_addr    (clear_addr),
    .clean_valid   (clean_valid),
    .clean_samples (clean_samples),
    .clean_tag     (clean_tag),
    .sets_count    (sets_count),
    .dropped_count (dropped_count),
    .lane_start    (lane_start),
    .lane_group    (lane_group),
    .lane_mu       (lane_mu),
    .lane_samples  (lane_samples),
    .lane_clean    (lane_clean),
    .ref_shift     (ref_shift),
    .ref_samples   (ref_samples),
    .ref_word      (ref_word)
  );

  ref_hist u_refs (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .ref_shift   (ref_shift),
    .ref_samples (ref_samples),
    .ref_word    (ref_word),
    .ref_stream  (ref_stream)
  );

  // Lane 0 only: the other lanes run the same schedule.
  lms_lane u_lane (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .clear_active (clear_active),
    .clear_addr   (clear_addr),
    .lane_start   (lane_start),
    .lane_group   (lane_group),
    .lane_mu      (lane_mu),
    .lane_samples (lane_samples),
    .ref_stream   (ref_stream),
    .lane_clean   (lane_clean[23:0])
  );
  assign lane_clean[95:24] = '0;

  // Every set of group 0 with a nonzero step, so that every word is written
  always_comb begin
    rd_tag = '0;
    rd_tag.mu = 4'd5;
    rd_tag.window = WINDOW_LISTEN;
  end
  assign rd_samples = {12'h155, 12'h0aa, {8{12'h123}}};

  int cycle = 0;
  int starts = 0;
  int last_start = -1;
  int longest = 0;
  int shortest = 1000;

  always @(posedge clk) begin
    cycle++;
    if (rd_pop) begin
      if (last_start >= 0) begin
        longest = (cycle - last_start > longest) ? cycle - last_start : longest;
        shortest = (cycle - last_start < shortest) ? cycle - last_start : shortest;
      end
      last_start = cycle;
      starts++;
    end
  end

  initial begin
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    wait (dsp_ready);
    @(posedge clk);
    rd_valid = 1'b1;
    wait (starts == SETS);
    rd_valid = 1'b0;
    repeat (100) @(posedge clk);

    if (u_lane.u_bank.u_macro.writes != 16 * SETS)
      $display("SCHEDULE FAIL: %0d writes in %0d sets, expected %0d", u_lane.u_bank.u_macro.writes, SETS, 16 * SETS);
    if (longest > 48)
      $display("SCHEDULE FAIL: sets start up to %0d cycles apart, more than 48", longest);
    if (u_lane.u_bank.u_macro.errors == 0 && u_lane.u_bank.u_macro.writes == 16 * SETS && longest <= 48)
      $display("SCHEDULE PASS: %0d sets of one group back to back, one every %0d to %0d cycles, 16 writes each, no word read before its write-back, ports never on one address",
               SETS, shortest, longest);
    else
      $display("SCHEDULE FAIL: %0d bank errors", u_lane.u_bank.u_macro.errors);
    $finish;
  end

  initial begin
    #200000;
    $display("SCHEDULE FAIL: watchdog");
    $finish;
  end

endmodule
