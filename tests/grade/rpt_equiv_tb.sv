// The report interface of a tree in lock step with release 1.3's, under
// random reports, rpt_ready and dsp resets. Every output is compared after
// every rising edge and every reset edge.

module rpt_equiv_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        report_valid = 1'b0;
  logic [63:0] report_data = '0;
  logic        rpt_ready = 1'b0;
  logic        rpt_valid;
  logic [63:0] rpt_data;
  logic        reference_valid;
  logic [63:0] reference_data;

  always #3.125 clk = ~clk;

  rpt_if u_new (
    .clk          (clk),
    .rst_n        (rst_n),
    .report_valid (report_valid),
    .report_data  (report_data),
    .rpt_ready    (rpt_ready),
    .rpt_valid    (rpt_valid),
    .rpt_data     (rpt_data)
  );

  rpt_if_reference u_reference (
    .clk          (clk),
    .rst_n        (rst_n),
    .report_valid (report_valid),
    .report_data  (report_data),
    .rpt_ready    (rpt_ready),
    .rpt_valid    (reference_valid),
    .rpt_data     (reference_data)
  );

  int seed = 1;
  int cycles = 200000;
  int errors = 0;
  int transfers = 0;
  int overruns = 0;
  int dropped = 0;
  int resets = 0;

  task automatic compare(string when);
    if (rpt_valid !== reference_valid || rpt_data !== reference_data) begin
      errors++;
      if (errors <= 10)
        $display("RPT FAIL: %s at %0t: rpt_valid %b, rpt_data %h, release 1.3 gives %b, %h",
                 when, $time, rpt_valid, rpt_data, reference_valid, reference_data);
    end
  endtask

  // Reports are valid or not, with or without pens, so that quiet is set and
  // cleared often. rpt_ready runs in stretches, so that both places fill.
  function automatic logic [63:0] random_report();
    logic [63:0] data;
    data = {$urandom, $urandom};
    data[63] = ($urandom % 4) != 0;
    if (($urandom % 2) == 0) begin
      data[60] = 1'b0;
      data[59] = 1'b0;
    end
    return data;
  endfunction

  initial begin
    int ready_run = 0;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    void'($urandom(seed));
    #20 rst_n = 1'b1;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      compare("after the edge");
      if (reference_valid && rpt_ready)
        transfers++;
      if (u_reference.to_waiting && u_reference.waiting_valid && !u_reference.register_free)
        overruns++;
      if (report_valid && !u_reference.accepted)
        dropped++;

      if (ready_run == 0) begin
        rpt_ready = ($urandom % 3) != 0;
        ready_run = 1 + $urandom % 12;
      end
      ready_run--;
      report_valid = ($urandom % 5) == 0;
      report_data = random_report();

      // A reset now and then, asserted and released away from the edge
      if (($urandom % 3000) == 0) begin
        #1.0 rst_n = 1'b0;
        #0.1 compare("in reset");
        resets++;
        repeat (1 + $urandom % 6) @(negedge clk);
        #1.0 rst_n = 1'b1;
      end
    end

    if (errors == 0 && transfers > 1000 && overruns > 100 && dropped > 100 && resets > 10)
      $display("RPT PASS: seed %0d, %0d cycles, %0d reports taken, %0d overruns, %0d no-pen reports dropped, %0d resets, no difference",
               seed, cycles, transfers, overruns, dropped, resets);
    else
      $display("RPT FAIL: seed %0d, %0d differences, %0d reports taken, %0d overruns, %0d dropped, %0d resets",
               seed, errors, transfers, overruns, dropped, resets);
    $finish;
  end

endmodule
