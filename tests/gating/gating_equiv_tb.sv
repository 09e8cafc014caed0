// Gated sources against release 1.2's in lock step, every output port compared every cycle
`timescale 1ns/1ps

module gating_equiv_tb;

  // clocks and shared inputs
  logic clk_dsp = 1'b0;
  logic clk_afe = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_dsp_n = 1'b0;
  logic rst_afe_n = 1'b0;
  logic rst_ring_n = 1'b0;
  logic rpt_ready = 1'b1;
  logic [119:0] afe_smp = '0;
  logic afe_smp_valid = 1'b0;
  logic [7:0] cfg_in_data = '0;
  logic cfg_in_frame = 1'b0;

  always #3.472 clk_dsp = ~clk_dsp;
  always #10.4165 clk_afe = ~clk_afe;
  always #25 clk_ring = ~clk_ring;

  // Outputs of both copies, packed in port order
  localparam int OUT_BITS = 8 + 64 + 1 + 1 + 1 + 8 + 16 + 7 + 7 + 40 + 8 + 1;

  logic [OUT_BITS-1:0] gated_out;
  logic [OUT_BITS-1:0] reference_out;

  sonora dut (
    .clk_dsp(clk_dsp), .scan_clk(1'b0), .rst_dsp_n(rst_dsp_n),
    .tst_mode(1'b0), .scan_en(1'b0), .tst_trig_dsp(1'b0), .tst_trig_afe(1'b0),
    .scan_in(8'd0), .scan_out(gated_out[7:0]),
    .rpt_data(gated_out[71:8]), .rpt_valid(gated_out[72]), .rpt_ready(rpt_ready),
    .clk_afe(clk_afe), .rst_afe_n(rst_afe_n), .afe_smp(afe_smp), .afe_smp_valid(afe_smp_valid),
    .afe_drv_p(gated_out[73]), .afe_drv_n(gated_out[74]), .afe_drv_amp(gated_out[82:75]),
    .afe_sel_grp(gated_out[98:83]), .afe_sel_ref0(gated_out[105:99]), .afe_sel_ref1(gated_out[112:106]),
    .afe_gain(gated_out[152:113]),
    .clk_ring(clk_ring), .rst_ring_n(rst_ring_n), .cfg_in_data(cfg_in_data), .cfg_in_frame(cfg_in_frame),
    .cfg_out_data(gated_out[160:153]), .cfg_out_frame(gated_out[161])
  );

  reference_sonora reference (
    .clk_dsp(clk_dsp), .scan_clk(1'b0), .rst_dsp_n(rst_dsp_n),
    .tst_mode(1'b0), .scan_en(1'b0), .tst_trig_dsp(1'b0), .tst_trig_afe(1'b0),
    .scan_in(8'd0), .scan_out(reference_out[7:0]),
    .rpt_data(reference_out[71:8]), .rpt_valid(reference_out[72]), .rpt_ready(rpt_ready),
    .clk_afe(clk_afe), .rst_afe_n(rst_afe_n), .afe_smp(afe_smp), .afe_smp_valid(afe_smp_valid),
    .afe_drv_p(reference_out[73]), .afe_drv_n(reference_out[74]), .afe_drv_amp(reference_out[82:75]),
    .afe_sel_grp(reference_out[98:83]), .afe_sel_ref0(reference_out[105:99]),
    .afe_sel_ref1(reference_out[112:106]), .afe_gain(reference_out[152:113]),
    .clk_ring(clk_ring), .rst_ring_n(rst_ring_n), .cfg_in_data(cfg_in_data), .cfg_in_frame(cfg_in_frame),
    .cfg_out_data(reference_out[160:153]), .cfg_out_frame(reference_out[161])
  );

  // Comparison on every falling edge of every clock, so each domain's
  // outputs are seen once a cycle after they settle
  int mismatches = 0;
  longint compares = 0;

  function automatic string port_of(int bit_index);
    if (bit_index < 8) return "scan_out";
    if (bit_index < 72) return "rpt_data";
    if (bit_index < 73) return "rpt_valid";
    if (bit_index < 75) return "afe_drv_p/n";
    if (bit_index < 83) return "afe_drv_amp";
    if (bit_index < 99) return "afe_sel_grp";
    if (bit_index < 113) return "afe_sel_ref0/1";
    if (bit_index < 153) return "afe_gain";
    if (bit_index < 161) return "cfg_out_data";
    return "cfg_out_frame";
  endfunction

  task automatic compare(string clock);
    logic [OUT_BITS-1:0] difference;
    compares++;
    difference = gated_out ^ reference_out;
    if (difference != '0 || $isunknown(gated_out) != $isunknown(reference_out)) begin
      mismatches++;
      if (mismatches <= 10)
        for (int index = 0; index < OUT_BITS; index++)
          if (difference[index]) begin
            $display("GATING FAIL: %0.3f ns (%s): %s differs, gated %h reference %h", $realtime, clock,
                     port_of(index), gated_out, reference_out);
            break;
          end
    end
  endtask

  always @(negedge clk_dsp) compare("clk_dsp");
  always @(negedge clk_afe) compare("clk_afe");
  always @(negedge clk_ring) compare("clk_ring");

  // Run length and stimulus mix
  int run_us = 2000;
  int seed = 1;
  int sample_mode = 0;
  int ready_mode = 0;
  bit resets_on = 1'b0;

  // Front end: a set every 16 clk_afe cycles, now and then one left out.
  // Samples are zero, random, or a pen over a few coils with noise.
  int tick_phase = 0;
  int pen_coil = 0;
  int sets_sent = 0;

  function automatic logic [11:0] noise(int span);
    return 12'($signed($urandom_range(2 * span, 0)) - span);
  endfunction

  always @(negedge clk_afe) begin
    tick_phase <= (tick_phase == 15) ? 0 : tick_phase + 1;
    afe_smp_valid <= (tick_phase == 15) && ($urandom_range(99, 0) != 0);
    if (tick_phase == 15) begin
      sets_sent++;
      for (int channel = 0; channel < 10; channel++)
        case (sample_mode)
          0: afe_smp[12 * channel +: 12] <= '0;
          1: afe_smp[12 * channel +: 12] <= 12'($urandom);
          default:
            afe_smp[12 * channel +: 12] <= (channel < 8 && (channel == pen_coil || channel == pen_coil + 1))
                                           ? 12'd1200 + noise(40) : noise(60);
        endcase
    end
  end

  // MCU: ready always, half the time, or seldom
  always @(negedge clk_dsp)
    case (ready_mode)
      0: rpt_ready <= 1'b1;
      1: rpt_ready <= $urandom_range(1, 0) != 0;
      default: rpt_ready <= $urandom_range(15, 0) == 0;
    endcase

  // Resets: each domain alone at random times and phases, held 4 to 40 of
  // its own cycles, so that they overlap now and then
  int dsp_resets = 0;
  int afe_resets = 0;
  int ring_resets = 0;

  task automatic random_reset(input int domain);
    real period;
    int cycles;
    period = domain == 0 ? 6.944 : domain == 1 ? 20.833 : 50.0;
    #(real'($urandom_range(400000, 20000)));
    #(real'($urandom_range(999, 0)) * period * 0.001);
    if (!resets_on)
      return;
    cycles = $urandom_range(40, 4);
    case (domain)
      0: begin rst_dsp_n = 1'b0; dsp_resets++; end
      1: begin rst_afe_n = 1'b0; afe_resets++; end
      default: begin rst_ring_n = 1'b0; ring_resets++; end
    endcase
    #(real'(cycles) * period + real'($urandom_range(999, 0)) * 0.001);
    case (domain)
      0: rst_dsp_n = 1'b1;
      1: rst_afe_n = 1'b1;
      default: rst_ring_n = 1'b1;
    endcase
  endtask

  initial begin
    wait (resets_on);
    fork
      forever random_reset(0);
      forever random_reset(1);
      forever random_reset(2);
    join
  end

  // Ring frames of five bytes, driven after the rising edge. The forwarded
  // byte is read one cycle behind the byte sent.
  localparam logic [7:0] ADDR_CTRL = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h0E;
  localparam logic [7:0] ADDR_TBL_CTRL = 8'h10;

  int frames = 0;
  int table_reads = 0;

  task automatic ring_frame(input logic [7:0] hop, input logic [7:0] command, input logic [7:0] address,
                            input logic [15:0] data, output logic [15:0] answer);
    logic [39:0] bytes;
    logic [39:0] forwarded;
    bytes = {data[7:0], data[15:8], address, command, hop};
    frames++;
    @(posedge clk_ring);
    #5;
    for (int position = 0; position < 5; position++) begin
      cfg_in_frame = 1'b1;
      cfg_in_data = bytes[8 * position +: 8];
      @(posedge clk_ring);
      #5;
      forwarded[8 * position +: 8] = gated_out[160:153];
    end
    cfg_in_frame = 1'b0;
    cfg_in_data = '0;
    repeat ($urandom_range(3, 1)) @(posedge clk_ring);
    #5;
    answer = {forwarded[31:24], forwarded[39:32]};
  endtask

  task automatic write_register(input logic [7:0] address, input logic [15:0] data);
    logic [15:0] answer;
    ring_frame(8'd0, 8'h80, address, data, answer);
  endtask

  task automatic read_register(input logic [7:0] address, output logic [15:0] answer);
    ring_frame(8'd0, 8'h00, address, 16'h0000, answer);
  endtask

  // Short scans keep a scan near 64 sets. Each setting gets a legal value.
  task automatic write_settings(input logic [15:0] control);
    write_register(8'h02, 16'h0200 + 16'($urandom_range(255, 0)));
    write_register(8'h03, 16'h0280 + 16'($urandom_range(255, 0)));
    write_register(8'h04, 16'($urandom_range(2, 1)));
    write_register(8'h05, 16'($urandom_range(3, 1)));
    write_register(8'h06, 16'($urandom_range(2, 1)));
    write_register(8'h07, 16'($urandom_range(3, 0)));
    write_register(8'h08, 16'($urandom_range(255, 0)));
    write_register(8'h09, {1'b0, 7'($urandom_range(127, 0)), 1'b0, 7'($urandom_range(127, 0))});
    write_register(8'h0A, 16'($urandom));
    write_register(8'h0B, 16'($urandom));
    write_register(8'h0C, 16'($urandom_range(255, 0)));
    write_register(8'h0D, 16'($urandom_range(12, 4)));
    write_register(ADDR_CTRL, control);
  endtask

  // A table access: start it, wait for busy to clear, read the four words
  task automatic table_read(input logic [1:0] table_index, input logic [7:0] address);
    logic [15:0] answer;
    table_reads++;
    write_register(ADDR_TBL_CTRL, {table_index, 6'd0, address});
    for (int attempt = 0; attempt < 20; attempt++) begin
      read_register(ADDR_TBL_CTRL, answer);
      if (!answer[13])
        break;
    end
    for (int word = 0; word < 4; word++)
      read_register(8'h11 + 8'(word), answer);
  endtask

  // One random step of the MCU's side
  task automatic random_step();
    logic [15:0] answer;
    case ($urandom_range(11, 0))
      0: write_settings({13'd0, 1'($urandom), 1'b0, 1'b1});
      1: write_settings({13'd0, 1'($urandom), 1'b1, 1'b1});
      2: write_register(ADDR_CTRL, {13'd0, 3'($urandom)});
      3, 4: table_read(2'($urandom), 8'($urandom));
      5: read_register(8'($urandom_range(20, 0)), answer);
      6: begin
        logic [15:0] unused;
        ring_frame(8'($urandom_range(3, 1)), 8'h80, 8'($urandom_range(20, 0)), 16'($urandom), unused);
      end
      7: sample_mode = $urandom_range(2, 0);
      8: begin sample_mode = 2; pen_coil = $urandom_range(6, 0); end
      9: ready_mode = $urandom_range(2, 0);
      default: #(real'($urandom_range(30000, 1000)));
    endcase
  endtask

  initial begin : watchdog
    int limit_us = 2000;
    void'($value$plusargs("run_us=%d", limit_us));
    #(real'(limit_us) * 1000.0 + 200000.0);
    $display("GATING FAIL: time-out of the ring steps");
    $finish;
  end

  initial begin
    void'($value$plusargs("run_us=%d", run_us));
    void'($value$plusargs("seed=%d", seed));
    $display("gating_equiv_tb: seed %0d, %0d us", seed, run_us);

    // Resets from time zero, then calibration on both drive frequencies
    repeat (6) @(posedge clk_ring);
    rst_dsp_n = 1'b1;
    rst_afe_n = 1'b1;
    rst_ring_n = 1'b1;
    repeat (4) @(posedge clk_ring);
    sample_mode = 2;
    write_settings(16'h0003);
    #40000ns;
    write_settings(16'h0007);
    #40000ns;
    write_settings(16'h0001);
    resets_on = 1'b1;

    while ($realtime < real'(run_us) * 1000.0)
      random_step();

    $display("gating_equiv_tb: %0d comparisons, %0d sets sent, %0d frames, %0d table accesses",
             compares, sets_sent, frames, table_reads);
    $display("gating_equiv_tb: resets rst_dsp_n %0d, rst_afe_n %0d, rst_ring_n %0d", dsp_resets, afe_resets,
             ring_resets);
    $display("gating_equiv_tb: %0d reports seen", reports);
    if (gate_count_pkg::report("gating_equiv_tb.dut") != 0)
      $display("GATING FAIL: register-group gates idle or held open, %0d of %0d comparisons differ", mismatches,
               compares);
    else if (mismatches != 0)
      $display("GATING FAIL: %0d of %0d comparisons differ", mismatches, compares);
    else
      $display("GATING PASS: equivalence, %0d comparisons over %0d us, seed %0d", compares, run_us, seed);
    $finish;
  end

  int reports = 0;
  always @(posedge clk_dsp)
    if (gated_out[72] && rpt_ready)
      reports++;

endmodule
