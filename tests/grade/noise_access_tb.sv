// The noise estimator of a tree and release 1.3's side by side. At the end of
// each idle window a ring read of one of the words that the window-end update
// writes starts at a different offset from the last idle set, so that every
// cycle of the update is met once.

module noise_access_tb;
  import sonora_pkg::*;

  localparam int ACCESS_LIMIT = 40;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        clean_valid = 1'b0;
  logic [95:0] clean_samples = '0;
  tag_t        clean_tag = '0;
  logic        clear_active = 1'b0;
  logic [7:0]  clear_addr = '0;
  logic        request = 1'b0;
  logic        reference_request = 1'b0;
  logic [7:0]  read_addr = '0;
  logic        done;
  logic        reference_done;
  logic [63:0] data;
  logic [63:0] reference_data;

  always #3.125 clk = ~clk;

  noise_est u_new (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .clean_valid     (clean_valid),
    .clean_samples   (clean_samples),
    .clean_tag       (clean_tag),
    .clear_active    (clear_active),
    .clear_addr      (clear_addr),
    .noise_read_req  (request),
    .noise_read_addr (read_addr),
    .noise_read_done (done),
    .noise_read_data (data)
  );

  noise_est_reference u_reference (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .clean_valid     (clean_valid),
    .clean_samples   (clean_samples),
    .clean_tag       (clean_tag),
    .clear_active    (clear_active),
    .clear_addr      (clear_addr),
    .noise_read_req  (reference_request),
    .noise_read_addr (read_addr),
    .noise_read_done (reference_done),
    .noise_read_data (reference_data)
  );

  int cycle = 0;
  always @(posedge clk) cycle++;

  int errors = 0;
  int accesses = 0;
  int later = 0;
  int longest = 0;
  int reference_longest = 0;

  // One idle set of group 3, scan 0, with loud random samples
  task automatic idle_set(input logic last, input logic [7:0] index);
    @(negedge clk);
    clean_valid = 1'b1;
    clean_tag = '0;
    clean_tag.window = WINDOW_IDLE;
    clean_tag.last = last;
    clean_tag.index = index;
    clean_tag.group = 4'd3;
    for (int channel = 0; channel < 8; channel++)
      clean_samples[12 * channel +: 12] = 12'($urandom);
    @(negedge clk);
    clean_valid = 1'b0;
  endtask

  initial begin
    int seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    clear_active = 1'b1;
    for (int address = 0; address < 256; address++) begin
      clear_addr = 8'(address);
      @(negedge clk);
    end
    clear_active = 1'b0;
    repeat (5) @(negedge clk);

    for (int offset = -4; offset <= 44; offset++) begin
      int start;
      int taken;
      int reference_taken;
      logic [63:0] word;
      logic [63:0] reference_word;

      for (int set = 0; set < 3; set++) begin
        idle_set(set == 2, 8'(set));
        if (set < 2)
          repeat (46) @(negedge clk);
      end

      // A word of the update, {group, channel, bin[2]}
      repeat (offset + 4) @(negedge clk);
      read_addr = {4'd3, 3'(offset), 1'b0};
      request = 1'b1;
      reference_request = 1'b1;
      start = cycle;
      taken = -1;
      reference_taken = -1;
      while (taken < 0 || reference_taken < 0) begin
        @(posedge clk);
        #0.1;
        if (done && taken < 0) begin
          taken = cycle - start;
          word = data;
          request = 1'b0;
        end
        if (reference_done && reference_taken < 0) begin
          reference_taken = cycle - start;
          reference_word = reference_data;
          reference_request = 1'b0;
        end
        if (cycle - start > 200) begin
          $display("NOISE FAIL: offset %0d: no access done in 200 cycles", offset);
          $finish;
        end
      end
      accesses++;

      if (word !== reference_word) begin
        errors++;
        if (errors <= 10)
          $display("NOISE FAIL: offset %0d: word %0d read as %h, release 1.3 reads %h", offset, read_addr, word,
                   reference_word);
      end
      if (taken > ACCESS_LIMIT) begin
        errors++;
        $display("NOISE FAIL: offset %0d: access takes %0d cycles, more than %0d", offset, taken, ACCESS_LIMIT);
      end
      if (taken != reference_taken)
        later++;
      longest = taken > longest ? taken : longest;
      reference_longest = reference_taken > reference_longest ? reference_taken : reference_longest;
      repeat (60) @(negedge clk);
    end

    if (errors == 0)
      $display("NOISE PASS: seed %0d, %0d ring reads against the window-end update, every word as in release 1.3, up to %0d cycles (release 1.3 %0d), %0d reads end at another cycle",
               seed, accesses, longest, reference_longest, later);
    else
      $display("NOISE FAIL: seed %0d, %0d errors in %0d ring reads", seed, errors, accesses);
    $finish;
  end

  initial begin
    #2000000;
    $display("NOISE FAIL: watchdog");
    $finish;
  end

endmodule
