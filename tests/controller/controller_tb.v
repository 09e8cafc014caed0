// Clock controller check on the scan-inserted netlist
`timescale 1ns/1ps

module controller_tb;

  reg clk_dsp = 1'b0;
  reg clk_afe = 1'b0;
  reg clk_ring = 1'b0;
  reg scan_clk = 1'b0;
  reg rst_dsp_n = 1'b0;
  reg rst_afe_n = 1'b0;
  reg rst_ring_n = 1'b0;
  reg tst_mode = 1'b0;
  reg scan_en = 1'b0;
  reg tst_trig_dsp = 1'b0;
  reg tst_trig_afe = 1'b0;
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
    .tst_trig_dsp(tst_trig_dsp), .tst_trig_afe(tst_trig_afe),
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

  localparam real DSP_HALF = 3.472;
  localparam real AFE_HALF = 10.4165;
  localparam real SCAN_HALF = 20.0;

  always #(DSP_HALF) clk_dsp = ~clk_dsp;
  always #(AFE_HALF) clk_afe = ~clk_afe;
  always #25 clk_ring = ~clk_ring;

  // Controller outputs: the nets driven by each controller's switch
  wire dsp_root = dut.\u_occ_dsp.u_switch .X;
  wire afe_root = dut.\u_occ_afe.u_switch .X;
  wire dsp_count = dut.\u_occ_dsp.u_count_flop .Q;
  wire afe_count = dut.\u_occ_afe.u_count_flop .Q;
  wire capture = !scan_en;

  pulse_monitor #(.NAME("clk_dsp controller"), .FUNC_HIGH(DSP_HALF), .FUNC_LOW(DSP_HALF), .SCAN_HIGH(SCAN_HALF))
    dsp_monitor (.clock(dsp_root), .capture(capture));
  pulse_monitor #(.NAME("clk_afe controller"), .FUNC_HIGH(AFE_HALF), .FUNC_LOW(AFE_HALF), .SCAN_HIGH(SCAN_HALF))
    afe_monitor (.clock(afe_root), .capture(capture));

  integer dsp_chain;
  integer dsp_position;
  integer afe_chain;
  integer afe_position;
  integer shift_length;
  integer seed;
  integer errors = 0;
  integer captures = 0;
  reg [7:0] pattern;
  realtime trigger_time;

  task error(input [8*96-1:0] what);
    begin
      $display("%0.3f ns: %0s", $realtime, what);
      errors = errors + 1;
    end
  endtask

  // Shift with scan_clk at 25 MHz, ending low. The count flops take the
  // given values, every other bit is random.
  task shift(input integer edges, input dsp_value, input afe_value);
    integer edge_index;
    begin
      for (edge_index = 0; edge_index < edges; edge_index = edge_index + 1) begin
        pattern = $random(seed);
        if (edge_index == edges - 1 - dsp_position)
          pattern[dsp_chain] = dsp_value;
        if (edge_index == edges - 1 - afe_position)
          pattern[afe_chain] = afe_value;
        scan_in = pattern;
        #(SCAN_HALF) scan_clk = 1'b1;
        #(SCAN_HALF) scan_clk = 1'b0;
      end
    end
  endtask

  task clear_counts;
    begin
      dsp_monitor.pulses = 0;
      afe_monitor.pulses = 0;
      dsp_monitor.first_pulse = -1.0;
      afe_monitor.first_pulse = -1.0;
    end
  endtask

  // One capture in the way the controller programming note gives it, with
  // the trigger at a random phase of the functional clocks. A bouncing
  // trigger rises a second time inside the capture window.
  task capture_in(input is_dsp, input two_pulses, input bounce);
    integer expected;
    begin
      captures = captures + 1;
      expected = two_pulses ? 2 : 1;
      if (dsp_count !== (is_dsp ? two_pulses : !two_pulses) || afe_count !== (is_dsp ? !two_pulses : two_pulses))
        error("count flops did not take the shifted values");

      #10 scan_en = 1'b0;
      #100;
      #($random(seed) % 8 + 8.0);
      trigger_time = $realtime;
      if (is_dsp)
        tst_trig_dsp = 1'b1;
      else
        tst_trig_afe = 1'b1;
      if (bounce && is_dsp) begin
        #14 tst_trig_dsp = 1'b0;
        #14 tst_trig_dsp = 1'b1;
        #222;
      end else if (bounce) begin
        #60 tst_trig_afe = 1'b0;
        #60 tst_trig_afe = 1'b1;
        #130;
      end else begin
        #250;
      end
      scan_en = 1'b1;

      if (is_dsp && dsp_monitor.pulses != expected || !is_dsp && dsp_monitor.pulses != 0)
        error("wrong number of clk_dsp pulses");
      if (!is_dsp && afe_monitor.pulses != expected || is_dsp && afe_monitor.pulses != 0)
        error("wrong number of clk_afe pulses");
      $display("capture %0d in %0s, count flop %0d%0s: %0d clk_dsp and %0d clk_afe pulses, first %0.1f ns after the trigger",
               captures, is_dsp ? "clk_dsp" : "clk_afe", two_pulses, bounce ? ", trigger bouncing" : "",
               dsp_monitor.pulses, afe_monitor.pulses,
               (is_dsp ? dsp_monitor.first_pulse : afe_monitor.first_pulse) - trigger_time);
      clear_counts;

      #(2 * SCAN_HALF);
      tst_trig_dsp = 1'b0;
      tst_trig_afe = 1'b0;
    end
  endtask

  // Functional mode: the clocks pass whole, counted over 400 ns
  task functional_run(input [8*16-1:0] label);
    integer dsp_expected;
    integer afe_expected;
    begin
      clear_counts;
      #400;
      dsp_expected = $rtoi(400.0 / (2 * DSP_HALF));
      afe_expected = $rtoi(400.0 / (2 * AFE_HALF));
      $display("functional %0s: %0d clk_dsp and %0d clk_afe pulses in 400 ns", label,
               dsp_monitor.pulses, afe_monitor.pulses);
      if (dsp_monitor.pulses < dsp_expected || dsp_monitor.pulses > dsp_expected + 1
          || afe_monitor.pulses < afe_expected || afe_monitor.pulses > afe_expected + 1)
        error("functional clocks do not pass whole");
      clear_counts;
    end
  endtask

  // A trigger edge with no shift since the reset gives no pulse.
  task unarmed_trigger(input is_dsp);
    begin
      #($random(seed) % 8 + 8.0);
      if (is_dsp)
        tst_trig_dsp = 1'b1;
      else
        tst_trig_afe = 1'b1;
      #250;
      $display("unarmed trigger in %0s: %0d clk_dsp and %0d clk_afe pulses",
               is_dsp ? "clk_dsp" : "clk_afe", dsp_monitor.pulses, afe_monitor.pulses);
      if (dsp_monitor.pulses != 0 || afe_monitor.pulses != 0)
        error("pulses from a trigger before the first shift");
      clear_counts;
      tst_trig_dsp = 1'b0;
      tst_trig_afe = 1'b0;
      #100;
    end
  endtask

  initial begin
    if (!$value$plusargs("dsp_chain=%d", dsp_chain)) dsp_chain = -1;
    if (!$value$plusargs("dsp_position=%d", dsp_position)) dsp_position = -1;
    if (!$value$plusargs("afe_chain=%d", afe_chain)) afe_chain = -1;
    if (!$value$plusargs("afe_position=%d", afe_position)) afe_position = -1;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (dsp_chain < 0 || dsp_position < 0 || afe_chain < 0 || afe_position < 0 || dsp_chain == afe_chain) begin
      $display("CONTROLLER FAIL: count flop positions missing");
      $finish;
    end
    shift_length = (dsp_position > afe_position ? dsp_position : afe_position) + 1;

    // Entry: scan_clk stopped low, scan_en 0 and every reset low while the
    // functional clocks run, then tst_mode at a random phase. The front end
    // and ring resets stay low all through test mode, as the tester leaves
    // them.
    functional_run("before entry");
    #($random(seed) % 8 + 8.05);
    tst_mode = 1'b1;
    clear_counts;
    #100;
    rst_dsp_n = 1'b1;
    #100;
    if (dsp_monitor.pulses != 0 || afe_monitor.pulses != 0)
      error("functional pulses after tst_mode rose");
    clear_counts;

    // A trigger before the first shift finds the controller unarmed.
    unarmed_trigger(1'b1);
    unarmed_trigger(1'b0);
    scan_en = 1'b1;
    #(2 * SCAN_HALF);

    // Each controller at both counts, the other count set the other way
    shift(shift_length, 1'b0, 1'b1);
    capture_in(1'b1, 1'b0, 1'b0);
    shift(shift_length, 1'b1, 1'b0);
    capture_in(1'b1, 1'b1, 1'b0);
    shift(shift_length, 1'b1, 1'b0);
    capture_in(1'b0, 1'b0, 1'b0);
    shift(shift_length, 1'b0, 1'b1);
    capture_in(1'b0, 1'b1, 1'b0);

    // A second trigger edge in one capture adds no pulse.
    shift(shift_length, 1'b1, 1'b0);
    capture_in(1'b1, 1'b1, 1'b1);
    shift(shift_length, 1'b0, 1'b1);
    capture_in(1'b0, 1'b1, 1'b1);
    shift(8, 1'b0, 1'b0);

    // Exit in the same way, with rst_afe_n still low from test mode
    #10 scan_en = 1'b0;
    rst_dsp_n = 1'b0;
    #100;
    #($random(seed) % 8 + 8.05);
    tst_mode = 1'b0;
    #100;
    rst_dsp_n = 1'b1;
    rst_afe_n = 1'b1;
    functional_run("after exit");

    if (errors == 0 && dsp_monitor.faults == 0 && afe_monitor.faults == 0)
      $display("CONTROLLER PASS: %0d captures, each with the programmed full pulses in its own domain only, and clean entry and exit", captures);
    else
      $display("CONTROLLER FAIL: %0d count errors, %0d clk_dsp and %0d clk_afe phase faults",
               errors, dsp_monitor.faults, afe_monitor.faults);
    $finish;
  end

endmodule
