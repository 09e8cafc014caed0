// Scan shift through every chain of the stitched netlist
`timescale 1ns/1ps

module scan_shift_tb;

  reg clk_dsp = 1'b0;
  reg clk_afe = 1'b0;
  reg clk_ring = 1'b0;
  reg scan_clk = 1'b0;
  reg rst_dsp_n = 1'b0;
  reg rst_afe_n = 1'b0;
  reg rst_ring_n = 1'b0;
  reg tst_mode = 1'b1;
  reg scan_en = 1'b0;
  reg [7:0] scan_in = 8'd0;

  wire [7:0] scan_out;
  wire [63:0] rpt_data;
  wire rpt_valid;
  wire afe_drv_p;
  wire afe_drv_n;
  wire [7:0] afe_drv_amp;
  wire [15:0] afe_sel_grp;
  wire [6:0] afe_sel_ref0;
  wire [6:0] afe_sel_ref1;
  wire [39:0] afe_gain;
  wire [7:0] cfg_out_data;
  wire cfg_out_frame;

  sonora dut (
    .clk_dsp(clk_dsp), .scan_clk(scan_clk), .rst_dsp_n(rst_dsp_n),
    .tst_mode(tst_mode), .scan_en(scan_en),
    .tst_trig_dsp(1'b0), .tst_trig_afe(1'b0),
    .scan_in(scan_in), .scan_out(scan_out),
    .rpt_data(rpt_data), .rpt_valid(rpt_valid), .rpt_ready(1'b1),
    .clk_afe(clk_afe), .rst_afe_n(rst_afe_n),
    .afe_smp(120'd0), .afe_smp_valid(1'b0),
    .afe_drv_p(afe_drv_p), .afe_drv_n(afe_drv_n), .afe_drv_amp(afe_drv_amp),
    .afe_sel_grp(afe_sel_grp), .afe_sel_ref0(afe_sel_ref0), .afe_sel_ref1(afe_sel_ref1),
    .afe_gain(afe_gain),
    .clk_ring(clk_ring), .rst_ring_n(rst_ring_n),
    .cfg_in_data(8'd0), .cfg_in_frame(1'b0),
    .cfg_out_data(cfg_out_data), .cfg_out_frame(cfg_out_frame)
  );

  // The functional clocks keep running for the controllers' own flops.
  always #3.472 clk_dsp = ~clk_dsp;
  always #10.4165 clk_afe = ~clk_afe;
  always #25 clk_ring = ~clk_ring;

  localparam EXTRA = 128;
  localparam DEPTH = 8192;

  integer length [0:7];
  integer longest;
  integer shortest;
  integer chain;
  integer cycle;
  integer errors;
  integer checked;
  integer seed;
  integer value;
  reg [7:0] sent [0:DEPTH-1];
  reg expected;

  initial begin
    length[0] = $value$plusargs("len0=%d", value) ? value : 0;
    length[1] = $value$plusargs("len1=%d", value) ? value : 0;
    length[2] = $value$plusargs("len2=%d", value) ? value : 0;
    length[3] = $value$plusargs("len3=%d", value) ? value : 0;
    length[4] = $value$plusargs("len4=%d", value) ? value : 0;
    length[5] = $value$plusargs("len5=%d", value) ? value : 0;
    length[6] = $value$plusargs("len6=%d", value) ? value : 0;
    length[7] = $value$plusargs("len7=%d", value) ? value : 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    longest = 0;
    shortest = DEPTH;
    for (chain = 0; chain < 8; chain = chain + 1) begin
      if (length[chain] < 1) begin
        $display("SCAN FAIL: no length given for chain %0d", chain);
        $finish;
      end
      if (length[chain] > longest) longest = length[chain];
      if (length[chain] < shortest) shortest = length[chain];
    end
    if (longest + EXTRA > DEPTH) begin
      $display("SCAN FAIL: chain of %0d flops is longer than the bench holds", longest);
      $finish;
    end

    // One reset pulse sets the controllers to rest. After that rst_dsp_n
    // stays high, and the front end and ring resets stay low throughout.
    #100;
    rst_dsp_n = 1'b1;
    #200;
    scan_en = 1'b1;
    #100;

    // Bit c of the pattern sent in cycle k must leave chain c after
    // length[c] rising edges, so it is seen on scan_out[c] after edge
    // k + length[c] - 1.
    errors = 0;
    checked = 0;
    for (cycle = 0; cycle < longest + EXTRA; cycle = cycle + 1) begin
      sent[cycle] = $random(seed);
      scan_in = sent[cycle];
      #20 scan_clk = 1'b1;
      #1;
      for (chain = 0; chain < 8; chain = chain + 1) begin
        if (cycle >= length[chain] - 1) begin
          expected = sent[cycle - length[chain] + 1][chain];
          checked = checked + 1;
          if (scan_out[chain] !== expected) begin
            if (errors < 10)
              $display("chain %0d, edge %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            errors = errors + 1;
          end
        end
      end
      #19 scan_clk = 1'b0;
    end

    if (errors == 0 && checked > 0)
      $display("SCAN PASS: 8 chains of %0d to %0d flops, %0d bits compared", shortest, longest, checked);
    else
      $display("SCAN FAIL: %0d of %0d bits wrong", errors, checked);
    $finish;
  end

endmodule
