// Register groups behind the new gates through resets and one scan shift
`timescale 1ns/1ps

module gating_reset_tb;

  logic clk_dsp = 1'b0;
  logic clk_afe = 1'b0;
  logic clk_ring = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_dsp_n = 1'b0;
  logic rst_afe_n = 1'b0;
  logic rst_ring_n = 1'b0;
  logic tst_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [119:0] afe_smp = '0;
  logic afe_smp_valid = 1'b0;
  logic [7:0] cfg_in_data = '0;
  logic cfg_in_frame = 1'b0;

  logic [7:0] scan_out;
  logic [63:0] rpt_data;
  logic rpt_valid;
  logic afe_drv_p;
  logic afe_drv_n;
  logic [7:0] afe_drv_amp;
  logic [15:0] afe_sel_grp;
  logic [6:0] afe_sel_ref0;
  logic [6:0] afe_sel_ref1;
  logic [39:0] afe_gain;
  logic [7:0] cfg_out_data;
  logic cfg_out_frame;

  sonora dut (
    .clk_dsp(clk_dsp), .scan_clk(scan_clk), .rst_dsp_n(rst_dsp_n),
    .tst_mode(tst_mode), .scan_en(scan_en), .tst_trig_dsp(1'b0), .tst_trig_afe(1'b0),
    .scan_in(8'd0), .scan_out(scan_out),
    .rpt_data(rpt_data), .rpt_valid(rpt_valid), .rpt_ready(1'b1),
    .clk_afe(clk_afe), .rst_afe_n(rst_afe_n), .afe_smp(afe_smp), .afe_smp_valid(afe_smp_valid),
    .afe_drv_p(afe_drv_p), .afe_drv_n(afe_drv_n), .afe_drv_amp(afe_drv_amp),
    .afe_sel_grp(afe_sel_grp), .afe_sel_ref0(afe_sel_ref0), .afe_sel_ref1(afe_sel_ref1),
    .afe_gain(afe_gain),
    .clk_ring(clk_ring), .rst_ring_n(rst_ring_n), .cfg_in_data(cfg_in_data), .cfg_in_frame(cfg_in_frame),
    .cfg_out_data(cfg_out_data), .cfg_out_frame(cfg_out_frame)
  );

  bit clocks_on = 1'b1;

  always #3.472 if (clocks_on) clk_dsp = ~clk_dsp;
  always #10.4165 if (clocks_on) clk_afe = ~clk_afe;
  always #25 if (clocks_on) clk_ring = ~clk_ring;

  int failures = 0;
  string phase = "time zero";

  function automatic void fail(string message);
    failures++;
    if (failures <= 20)
      $display("GATING FAIL: %s: %s", phase, message);
  endfunction

  // Groups in the order of gate_count_pkg::GATE_NAMES. The table data
  // register has no reset and is left out.
  localparam int GROUPS = 15;

  function automatic bit at_reset(int group);
    bit zero = 1'b1;
    case (group)
      0: begin
        for (int entry = 0; entry < 16; entry++)
          zero &= dut.u_corr.u_iq.bank_high[entry] === '0 && dut.u_corr.u_iq.bank_carry[entry] === 1'b0
                  && dut.u_corr.u_iq.bank_low[entry] === '0;
        return zero && dut.u_corr.u_iq.sum_step === 4'd15;
      end
      1: return dut.u_corr.u_iq.channel_queue === '0 && dut.u_corr.u_iq.set_phase === '0
                && dut.u_corr.u_iq.set_clear === 1'b0;
      2: return dut.u_corr.held_i === '0;
      3: return dut.u_corr.base_wdata === '0;
      4: return dut.u_corr.measured === '0;
      5: return dut.u_corr.magnitude_i === '0 && dut.u_corr.magnitude_q === '0;
      6: return dut.u_corr.amp_write_data === '0 && dut.u_corr.amp_channel === '0
                && dut.u_corr.written_channel === '0;
      7: return dut.u_lctl.tag_q === '0 && dut.u_lctl.samples_q === '0;
      8: return dut.u_lctl.sets_count_q === '0 && dut.u_lctl.dropped_count_q === '0;
      9: begin
        for (int r = 0; r < 2; r++)
          for (int k = 0; k < 8; k++)
            zero &= dut.u_refs.history[r][k] === '0;
        return zero;
      end
      10: return dut.u_cent.buffer_wdata === '0;
      11: return dut.u_cent.previous === '0 && dut.u_cent.peak === '0 && dut.u_cent.left === '0
                 && dut.u_cent.right === '0 && dut.u_cent.peak_coil === '0 && dut.u_cent.right_pending === 1'b0;
      12: return dut.u_cent.axis_y === 1'b0 && dut.u_cent.axis_negative === 1'b0 && dut.u_cent.axis_coil === '0
                 && dut.u_cent.pen_x === 1'b0 && dut.u_cent.pen_y === 1'b0 && dut.u_cent.amp_x === '0
                 && dut.u_cent.amp_y === '0;
      13: return dut.u_cent.position_x === '0 && dut.u_cent.position_y === '0;
      default: return dut.u_cent.u_divider.remainder === '0 && dut.u_cent.u_divider.set_divisor === '0
                      && dut.u_cent.u_divider.count === '0 && dut.u_cent.u_divider.busy === 1'b0
                      && dut.u_cent.u_divider.quotient === '0;
    endcase
  endfunction

  function automatic logic enable_of(int group);
    return gate_count_pkg::enable_now[gate_count_pkg::gate_key("gating_reset_tb.dut", group)];
  endfunction

  task automatic expect_reset_values(string when);
    for (int group = 0; group < GROUPS; group++)
      if (!at_reset(group))
        fail($sformatf("%s holds a value other than its reset value %s", gate_count_pkg::GATE_NAMES[group], when));
  endtask

  // Front end: a set every 16 clk_afe cycles with a pen over coils 3 and 4
  // of every group, so that amplitudes and positions are not zero
  int tick_phase = 0;
  bit pen = 1'b0;

  always @(negedge clk_afe) begin
    tick_phase <= (tick_phase == 15) ? 0 : tick_phase + 1;
    afe_smp_valid <= (tick_phase == 15);
    for (int channel = 0; channel < 10; channel++)
      afe_smp[12 * channel +: 12] <= (pen && (channel == 3 || channel == 4)) ? 12'd1000 + 12'($urandom_range(31, 0))
                                     : 12'($urandom_range(15, 0));
  end

  // Ring frames, as the report test drives them
  task automatic ring_write(input logic [7:0] address, input logic [15:0] data);
    logic [39:0] bytes;
    bytes = {data[7:0], data[15:8], address, 8'h80, 8'd0};
    @(posedge clk_ring);
    #5;
    for (int position = 0; position < 5; position++) begin
      cfg_in_frame = 1'b1;
      cfg_in_data = bytes[8 * position +: 8];
      @(posedge clk_ring);
      #5;
    end
    cfg_in_frame = 1'b0;
    cfg_in_data = '0;
    @(posedge clk_ring);
  endtask

  task automatic write_settings(input logic [15:0] control);
    ring_write(8'h04, 16'd1);
    ring_write(8'h05, 16'd2);
    ring_write(8'h06, 16'd1);
    ring_write(8'h01, control);
  endtask

  int reports = 0;
  always @(posedge clk_dsp)
    if (rpt_valid === 1'b1)
      reports++;

  // Time zero: every reset low from the start and every register random.
  // An asynchronous reset that starts low has no edge, so only the gates'
  // reset term can bring the gated groups to their values.
  bit started_low;
  string start_level;
  int off_at_start = 0;

  initial begin
    #0.1;
    started_low = dut.rst_dsp_sync_n === 1'b0;
    start_level = started_low ? "low" : "high";
    for (int group = 0; group < GROUPS; group++)
      off_at_start += !at_reset(group);
  end

  // Mid-run resets: rst_dsp_n asserted at a random time and phase, held for
  // its minimum of four cycles, and every group checked before the release
  localparam int RESETS = 24;
  int closed_and_set [GROUPS];

  task automatic reset_while_running(int index);
    bit closed [GROUPS];
    bit set_before [GROUPS];
    #(real'($urandom_range(20000, 2000)) + real'($urandom_range(999, 0)) * 0.001);
    for (int group = 0; group < GROUPS; group++) begin
      closed[group] = enable_of(group) !== 1'b1;
      set_before[group] = !at_reset(group);
    end
    rst_dsp_n = 1'b0;
    repeat (4) @(posedge clk_dsp);
    #1;
    expect_reset_values($sformatf("after reset %0d (four cycles, still asserted)", index));
    for (int group = 0; group < GROUPS; group++)
      closed_and_set[group] += closed[group] && set_before[group];
    rst_dsp_n = 1'b1;
  endtask

  // One shift of eight scan_clk cycles with scan_en high. Every gate must
  // pass every edge whatever its enable.
  localparam int SHIFT_CYCLES = 8;

  task automatic shift_through_gates();
    int earlier [gate_count_pkg::GATES];
    int forced [gate_count_pkg::GATES];
    string key;
    for (int index = 0; index < gate_count_pkg::GATES; index++)
      earlier[index] = gate_count_pkg::test_edges[gate_count_pkg::gate_key("gating_reset_tb.dut", index)];
    for (int index = 0; index < gate_count_pkg::GATES; index++)
      forced[index] = gate_count_pkg::test_only_edges[gate_count_pkg::gate_key("gating_reset_tb.dut", index)];
    scan_en = 1'b1;
    #40;
    repeat (SHIFT_CYCLES) begin
      scan_clk = 1'b1;
      #20;
      scan_clk = 1'b0;
      #20;
    end
    scan_en = 1'b0;
    #40;
    for (int index = 0; index < gate_count_pkg::GATES; index++) begin
      int edges;
      key = gate_count_pkg::gate_key("gating_reset_tb.dut", index);
      edges = gate_count_pkg::test_edges[key] - earlier[index];
      forced[index] = gate_count_pkg::test_only_edges[key] - forced[index];
      if (edges != SHIFT_CYCLES)
        fail($sformatf("%s passed %0d of %0d shift edges", gate_count_pkg::GATE_NAMES[index], edges,
                       SHIFT_CYCLES));
      else
        $display("shift: %-34s %0d of %0d edges, %0d of them with its enable low", gate_count_pkg::GATE_NAMES[index],
                 edges, SHIFT_CYCLES, forced[index]);
    end
  endtask

  initial begin : watchdog
    #3000000;
    $display("GATING FAIL: time-out in %s", phase);
    $finish;
  end

  initial begin
    repeat (6) @(posedge clk_dsp);
    #1;
    expect_reset_values("after six cycles of a reset low from time zero");
    $display("time zero: rst_dsp_sync_n started %s, %0d of %0d groups off their reset value before the first edge",
             start_level, off_at_start, GROUPS);

    // Calibration on quiet samples, then a pen
    phase = "running";
    repeat (4) @(posedge clk_ring);
    rst_dsp_n = 1'b1;
    rst_afe_n = 1'b1;
    rst_ring_n = 1'b1;
    repeat (4) @(posedge clk_ring);
    write_settings(16'h0003);
    #50000;
    write_settings(16'h0001);
    pen = 1'b1;
    #50000;
    if (reports == 0)
      fail("no report before the resets");

    phase = "mid-run resets";
    for (int index = 0; index < RESETS; index++)
      reset_while_running(index);
    for (int group = 0; group < GROUPS; group++)
      if (closed_and_set[group] == 0)
        fail($sformatf("%s was never set with its gate closed as the reset came", gate_count_pkg::GATE_NAMES[group]));
    for (int group = 0; group < GROUPS; group++)
      $display("reset: %-34s closed and set at %0d of %0d resets", gate_count_pkg::GATE_NAMES[group],
               closed_and_set[group], RESETS);

    // Test mode entered as the controller programming gives it: scan_clk
    // low, scan_en low and the resets low while tst_mode changes
    phase = "shift";
    rst_dsp_n = 1'b0;
    rst_afe_n = 1'b0;
    rst_ring_n = 1'b0;
    #200;
    tst_mode = 1'b1;
    #200;
    shift_through_gates();

    if (failures == 0)
      $display("GATING PASS: resets and shift, %0d resets while running, reset synchronizer %s at time zero",
               RESETS, start_level);
    else
      $display("GATING FAIL: %0d failed checks", failures);
    $finish;
  end

endmodule
