--- a/model/sonora_model_pkg.sv
+++ b/model/sonora_model_pkg.sv
@@ -58,6 +58,12 @@
 
   typedef logic signed [11:0] sample_set_t [10];
 
+  // where a report went in the report and waiting registers
+  localparam int REPORT_DROPPED = 0;
+  localparam int REPORT_TO_REGISTER = 1;
+  localparam int REPORT_TO_WAITING = 2;
+  localparam int REPORT_REPLACED = 3;
+
   // arithmetic helpers
   function automatic longint saturate_signed(longint value, int bits);
     longint high;
@@ -153,6 +159,13 @@
     logic [15:0] dropped_count;
     logic [63:0] report_queue [$];
 
+    // report and waiting registers towards the MCU
+    logic [63:0] report_register;
+    logic [63:0] waiting_register;
+    bit report_full;
+    bit waiting_full;
+    bit quiet;
+
     function new();
       build_tables();
       foreach (baseline[address])
@@ -304,6 +317,7 @@
       set_count = '0;
       dropped_count = '0;
       report_queue.delete();
+      clear_reports();
     endfunction
 
     // sequencer
@@ -747,6 +761,60 @@
       return report_queue.pop_front();
     endfunction
 
+    // report and waiting registers
+
+    function bit no_pen(logic [63:0] report);
+      return report[63] && !report[60] && !report[59];
+    endfunction
+
+    // A report from the centroid, placed after any take by the MCU in the
+    // same cycle. While quiet is set a no-pen report is dropped and changes
+    // nothing, not even the overrun bit.
+    function int queue_report(logic [63:0] report);
+      int placed;
+      if (quiet && no_pen(report))
+        return REPORT_DROPPED;
+
+      if (!report_full) begin
+        report_register = report;
+        report_full = 1;
+        placed = REPORT_TO_REGISTER;
+      end else if (!waiting_full) begin
+        waiting_register = report;
+        waiting_full = 1;
+        placed = REPORT_TO_WAITING;
+      end else begin
+        waiting_register = report | (64'b1 << 62);
+        placed = REPORT_REPLACED;
+      end
+
+      // quiet
+      if (no_pen(report))
+        quiet = 1;
+      else if (report[63] || placed == REPORT_REPLACED)
+        quiet = 0;
+      return placed;
+    endfunction
+
+    // the MCU takes the report register and the waiting report moves up
+    function logic [63:0] take_report();
+      logic [63:0] report;
+      report = report_register;
+      report_register = waiting_register;
+      report_full = waiting_full;
+      waiting_full = 0;
+      return report;
+    endfunction
+
+    // a clk_dsp reset empties both registers and clears quiet
+    function void clear_reports();
+      report_register = '0;
+      waiting_register = '0;
+      report_full = 0;
+      waiting_full = 0;
+      quiet = 0;
+    endfunction
+
     function logic [63:0] noise_read_clear(int unsigned addr);
       logic [63:0] word;
       word = noise_table[addr % 256];
--- a/tb/sonora_tb.sv
+++ b/tb/sonora_tb.sv
@@ -612,7 +612,7 @@
   end
 
   // ---------------------------------------------------------------------
-  // MCU sink: two report registers of the specification
+  // MCU sink: report and waiting registers of the model
   // ---------------------------------------------------------------------
 
   localparam int READY_ALWAYS = 0;
@@ -621,17 +621,14 @@
 
   int          ready_mode = READY_ALWAYS;
   int          ready_percent = 50;
-  logic [63:0] head_report;
-  logic [63:0] waiting_report;
   int          head_scan;
   int          waiting_scan;
-  bit          head_full = 0;
-  bit          waiting_full = 0;
   longint      report_deadline = -1;
   longint      last_issue_cycle = 0;
   int          reports_taken = 0;
   int          reports_valid = 0;
   int          reports_overrun = 0;
+  int          reports_dropped = 0;
   int          positions_checked = 0;
   real         position_tolerance = 0.5;
   logic [63:0] taken_reports [$];
@@ -640,27 +637,23 @@
   bit          positions_known = 1;
 
   function automatic void report_issue(logic [63:0] report, int scan_number);
+    int placed;
+    placed = model.queue_report(report);
     if (verbose)
-      $display("%0.1f ns  model issues report 0x%016h of scan %0d", $realtime, report, scan_number);
-    if (!head_full) begin
-      head_report = report;
-      head_scan = scan_number;
-      head_full = 1;
-    end else if (!waiting_full) begin
-      waiting_report = report;
-      waiting_scan = scan_number;
-      waiting_full = 1;
-    end else begin
-      waiting_report = report | (64'b1 << 62);
-      waiting_scan = scan_number;
-    end
-    report_deadline = dsp_cycle + REPORT_LATENCY_CYCLES;
+      $display("%0.1f ns  model issues report 0x%016h of scan %0d%s", $realtime, report, scan_number,
+               (placed == REPORT_DROPPED) ? ", dropped" : "");
+    case (placed)
+      REPORT_DROPPED: reports_dropped++;
+      REPORT_TO_REGISTER: head_scan = scan_number;
+      default: waiting_scan = scan_number;
+    endcase
+    if (placed != REPORT_DROPPED)
+      report_deadline = dsp_cycle + REPORT_LATENCY_CYCLES;
     last_issue_cycle = dsp_cycle;
   endfunction
 
   function automatic void drop_reports();
-    head_full = 0;
-    waiting_full = 0;
+    model.clear_reports();
     report_deadline = -1;
   endfunction
 
@@ -686,11 +679,11 @@
       if (rpt_valid === 1'b1)
         fail("rpt_valid high while rst_dsp_n is low");
     end else if (rpt_valid === 1'b1) begin
-      if (!head_full) begin
+      if (!model.report_full) begin
         fail($sformatf("report 0x%016h that the model did not issue", rpt_data));
       end else if (rpt_ready) begin
-        if (rpt_data !== head_report)
-          fail($sformatf("report 0x%016h, expected 0x%016h", rpt_data, head_report));
+        if (rpt_data !== model.report_register)
+          fail($sformatf("report 0x%016h, expected 0x%016h", rpt_data, model.report_register));
         check_position(rpt_data, head_scan);
         if (verbose)
           $display("%0.1f ns  report 0x%016h of scan %0d taken", $realtime, rpt_data, head_scan);
@@ -701,16 +694,14 @@
           reports_valid++;
         if (rpt_data[62])
           reports_overrun++;
-        head_report = waiting_report;
+        void'(model.take_report());
         head_scan = waiting_scan;
-        head_full = waiting_full;
-        waiting_full = 0;
       end
     end else if (rpt_valid !== 1'b0 && rst_dsp_n) begin
       fail("rpt_valid unknown");
     end
-    if (head_full && report_deadline >= 0 && dsp_cycle > report_deadline && rpt_valid !== 1'b1) begin
-      fail($sformatf("expected report 0x%016h not offered", head_report));
+    if (model.report_full && report_deadline >= 0 && dsp_cycle > report_deadline && rpt_valid !== 1'b1) begin
+      fail($sformatf("expected report 0x%016h not offered", model.report_register));
       report_deadline = -1;
     end
   end
@@ -1230,6 +1221,22 @@
     wait_scans(1);
   endtask
 
+  // Ticks every 3 clk_afe cycles from index 4 of group 6 fill the FIFO, so
+  // the scan is incomplete. The data must be zero with flushed histories, so
+  // which sets are lost matters only to the counters and to completeness,
+  // and the model loses one.
+  task automatic overflow_fifo();
+    while (!(model.running && model.cur_group() == 6 && model.cur_index() == 4))
+      @(posedge clk_afe);
+    counters_known = 0;
+    fate[tick_count + 6] = FATE_DISCARDED;
+    tick_gap = 3;
+    next_tick_cycle = afe_cycle + 1;
+    wait_ticks(11);
+    tick_gap = 16;
+    next_tick_cycle = afe_cycle + 16;
+  endtask
+
   task automatic expect_flags(logic [1:0] flags_expected);
     logic [31:0] sets;
     logic [15:0] dropped;
@@ -1240,11 +1247,126 @@
   endtask
 
   function automatic void summary();
-    $display("%0.1f ns  %0d ticks, %0d scans, %0d reports taken (%0d valid, %0d overrun), %0d positions checked",
-             $realtime, tick_count, scan_starts, reports_taken, reports_valid, reports_overrun, positions_checked);
+    $display("%0.1f ns  %0d ticks, %0d scans, %0d reports taken (%0d valid, %0d overrun), %0d dropped, %0d positions checked",
+             $realtime, tick_count, scan_starts, reports_taken, reports_valid, reports_overrun, reports_dropped,
+             positions_checked);
   endfunction
 
   // ---------------------------------------------------------------------
+  // No-pen reports
+  // ---------------------------------------------------------------------
+
+  // pens written into a scan
+  localparam int PEN_NONE = 0;
+  localparam int PEN_X = 1;
+  localparam int PEN_Y = 2;
+  localparam int PEN_BOTH = 3;
+
+  // Bits 63 to 59 (valid, overrun, calibrate, pen_x, pen_y) of the one
+  // report that a scan must send, or no report at all.
+  localparam int SENDS_NOTHING = -1;
+  localparam int SENDS_NO_PEN = 'b10000;
+  localparam int SENDS_PEN_X = 'b10010;
+  localparam int SENDS_PEN_Y = 'b10001;
+  localparam int SENDS_PEN_BOTH = 'b10011;
+  localparam int SENDS_CALIBRATE = 'b00100;
+  localparam int SENDS_INCOMPLETE = 'b00000;
+  localparam int WITH_OVERRUN = 'b01000;
+
+  int expected_sends [int];
+  bit injected_calibration = 0;
+
+  // Sets the pens of the next scan, and CTRL.calibrate at frequency 0 where
+  // it changes, in the middle of the current scan. Returns at the start of
+  // the next scan with its number.
+  task automatic injected_scan(int pens, bit calibration, output int number);
+    wait_scan_position(20, 100000);
+    pattern_id++;
+    inject_x = 21 * 256 + 90;
+    inject_y = 44 * 256 + 170;
+    inject_flat_x = pens[0] ? 0 : 3;
+    inject_flat_y = pens[1] ? 0 : 3;
+    if (calibration != injected_calibration) begin
+      settings_write(ADDR_CTRL, calibration ? 1 | 2 : 1);
+      settings_settle();
+      injected_calibration = calibration;
+    end
+    wait_scans(1);
+    number = scan_starts;
+  endtask
+
+  task automatic expect_scan(int pens, bit calibration, int sends);
+    int number;
+    injected_scan(pens, calibration, number);
+    expected_sends[number] = sends;
+  endtask
+
+  // Written pens on zero baselines, so that an axis without a pen has every
+  // amplitude at zero. The calibration scan sees only zero samples, because
+  // the references are zero from the switch on and the histories are
+  // flushed well before its first listen window.
+  task automatic start_injected_pens();
+    inject_mode = INJECT_PEN;
+    positions_known = 0;
+    truth_known[scan_starts] = 0;
+    expect_scan(PEN_NONE, 1, SENDS_CALIBRATE);
+  endtask
+
+  // rpt_ready changes only while no report is on its way through the design,
+  // so that the model places every report as the design does
+  task automatic hold_reports();
+    wait_issue_settled();
+    ready_mode = READY_LOW;
+  endtask
+
+  task automatic release_reports();
+    wait_issue_settled();
+    ready_mode = READY_ALWAYS;
+  endtask
+
+  // dsp reset in the middle of the scan that runs now
+  task automatic reset_in_scan();
+    wait_scan_position(50, 90);
+    dsp_edge();
+    scheduled.push_back('{tick: 32'(tick_before($realtime) + 1), kind: 8'(EVENT_RESET_DSP)});
+    pulse_reset_dsp();
+  endtask
+
+  // Once the last expected scan has ended and its report had time to leave
+  // the design, every expected scan must have sent exactly its report.
+  task automatic check_sends();
+    int last;
+    void'(expected_sends.last(last));
+    while (scan_starts <= last)
+      @(posedge clk_afe);
+    while (dsp_cycle < last_issue_cycle + 2000)
+      @(posedge clk_dsp);
+
+    foreach (expected_sends[number]) begin
+      int count;
+      logic [63:0] report;
+      count = 0;
+      report = '0;
+      foreach (taken_scans[position])
+        if (taken_scans[position] == number) begin
+          count++;
+          report = taken_reports[position];
+        end
+      if (expected_sends[number] == SENDS_NOTHING) begin
+        if (count != 0)
+          fail($sformatf("scan %0d sent %0d reports (last 0x%016h), expected none", number, count, report));
+      end else if (count != 1) begin
+        fail($sformatf("scan %0d sent %0d reports, expected one with bits 63:59 %05b", number, count,
+                       5'(expected_sends[number])));
+      end else if (report[63:59] != 5'(expected_sends[number])) begin
+        fail($sformatf("scan %0d sent report 0x%016h, expected bits 63:59 %05b", number, report,
+                       5'(expected_sends[number])));
+      end
+    end
+    expected_sends.delete();
+  endtask
+
+  // ---------------------------------------------------------------------
   // Tests
   // ---------------------------------------------------------------------
 
@@ -1343,19 +1465,7 @@
     while (!(model.running && model.cur_group() == 5 && model.cur_window() == IN_LISTEN))
       @(posedge clk_afe);
     quiet = 1;
-    while (!(model.running && model.cur_group() == 6 && model.cur_index() == 4))
-      @(posedge clk_afe);
-
-    // Ticks every 3 clk_afe cycles fill the FIFO within the burst. The data
-    // are zero with flushed histories, so which sets are lost matters only
-    // to the counters and to completeness, and the model loses one.
-    counters_known = 0;
-    fate[tick_count + 6] = FATE_DISCARDED;
-    tick_gap = 3;
-    next_tick_cycle = afe_cycle + 1;
-    wait_ticks(11);
-    tick_gap = 16;
-    next_tick_cycle = afe_cycle + 16;
+    overflow_fifo();
     while (!(model.running && model.cur_group() == 7))
       @(posedge clk_afe);
     wait_ticks(2);
@@ -1387,6 +1497,9 @@
 
   task automatic test_report();
     int count;
+    int first;
+    int pens;
+    int held;
     burst_len = 2;
     listen_len = 4;
     idle_len = 2;
@@ -1411,7 +1524,7 @@
     wait_issue_settled();
     if (reports_taken != count)
       fail("report taken with rpt_ready low");
-    if (!head_full || !waiting_full)
+    if (!model.report_full || !model.waiting_full)
       fail("two reports not waiting after four scan ends");
     ready_mode = READY_RANDOM;
     ready_percent = 5;
@@ -1424,6 +1537,68 @@
     wait_scans(2);
     if (reports_overrun != 1)
       fail($sformatf("%0d overrun reports, expected 1", reports_overrun));
+
+    start_injected_pens();
+    expect_scan(PEN_NONE, 0, SENDS_NO_PEN);
+
+    // An invalid report replaces a waiting no-pen report, and its overrun
+    // clears quiet, so the next no-pen report is sent again.
+    expect_scan(PEN_BOTH, 0, SENDS_PEN_BOTH);
+    hold_reports();
+    expect_scan(PEN_NONE, 0, SENDS_NOTHING);
+    expect_scan(PEN_NONE, 1, SENDS_CALIBRATE | WITH_OVERRUN);
+    expect_scan(PEN_NONE, 0, SENDS_NO_PEN);
+    release_reports();
+    expect_scan(PEN_NONE, 0, SENDS_NOTHING);
+
+    // a no-pen report dropped with both registers full replaces nothing
+    expect_scan(PEN_BOTH, 0, SENDS_PEN_BOTH);
+    hold_reports();
+    expect_scan(PEN_NONE, 0, SENDS_NO_PEN);
+    expect_scan(PEN_NONE, 0, SENDS_NOTHING);
+    expect_scan(PEN_NONE, 0, SENDS_NOTHING);
+    release_reports();
+
+    // a no-pen report that overruns sets quiet
+    expect_scan(PEN_X, 0, SENDS_PEN_X);
+    hold_reports();
+    expect_scan(PEN_Y, 0, SENDS_NOTHING);
+    expect_scan(PEN_NONE, 0, SENDS_NO_PEN | WITH_OVERRUN);
+    expect_scan(PEN_NONE, 0, SENDS_NOTHING);
+    release_reports();
+    expect_scan(PEN_Y, 0, SENDS_PEN_Y);
+    check_sends();
+
+    // Random pens, calibration scans and stretches of rpt_ready low,
+    // against the model. No-pen scans come in runs, as they do in use.
+    count = reports_overrun;
+    first = reports_dropped;
+    pens = PEN_NONE;
+    held = 0;
+    for (int trial = 0; trial < 16; trial++) begin
+      int number;
+      if (random.range(0, 1) == 0)
+        pens = random.range(PEN_NONE, PEN_BOTH);
+      injected_scan(pens, random.range(0, 5) == 0, number);
+      wait_issue_settled();
+      if (held > 0) begin
+        held--;
+        if (held == 0) begin
+          ready_mode = READY_RANDOM;
+          ready_percent = random.range(5, 95);
+        end
+      end else if (random.range(0, 1) == 0) begin
+        ready_mode = READY_LOW;
+        held = random.range(2, 5);
+      end
+    end
+    wait_scans(1);
+    release_reports();
+    repeat (10) @(posedge clk_dsp);
+    if (model.report_full)
+      fail($sformatf("report 0x%016h never offered after the random scans", model.report_register));
+    $display("%0.1f ns  random scans: %0d reports dropped, %0d overrun", $realtime, reports_dropped - first,
+             reports_overrun - count);
   endtask
 
   task automatic test_latency2();
@@ -1518,6 +1693,35 @@
                  measured, expected);
       end
     end
+
+    // The first no-pen report after a pen is sent and later ones are
+    // dropped, also after a pen on one axis alone.
+    expect_scan(PEN_NONE, 0, SENDS_NO_PEN);
+    expect_scan(PEN_NONE, 0, SENDS_NOTHING);
+    expect_scan(PEN_NONE, 0, SENDS_NOTHING);
+    expect_scan(PEN_X, 0, SENDS_PEN_X);
+    expect_scan(PEN_NONE, 0, SENDS_NO_PEN);
+    expect_scan(PEN_NONE, 0, SENDS_NOTHING);
+    expect_scan(PEN_Y, 0, SENDS_PEN_Y);
+    expect_scan(PEN_NONE, 0, SENDS_NO_PEN);
+    expect_scan(PEN_NONE, 0, SENDS_NOTHING);
+
+    // calibration scans leave quiet as it is, set and then clear
+    expect_scan(PEN_NONE, 1, SENDS_CALIBRATE);
+    expect_scan(PEN_NONE, 0, SENDS_NOTHING);
+    expect_scan(PEN_BOTH, 0, SENDS_PEN_BOTH);
+    expect_scan(PEN_NONE, 1, SENDS_CALIBRATE);
+    expect_scan(PEN_NONE, 0, SENDS_NO_PEN);
+
+    // so do incomplete scans
+    expect_scan(PEN_NONE, 0, SENDS_INCOMPLETE);
+    overflow_fifo();
+    expect_scan(PEN_NONE, 0, SENDS_NOTHING);
+    expect_scan(PEN_X, 0, SENDS_PEN_X);
+    expect_scan(PEN_NONE, 0, SENDS_INCOMPLETE);
+    overflow_fifo();
+    expect_scan(PEN_NONE, 0, SENDS_NO_PEN);
+    check_sends();
   endtask
 
   task automatic test_noise();
@@ -1960,6 +2164,35 @@
     wait_report_of_this_scan(report);
     if (!report[63])
       fail("no valid report after the dsp resets and a calibration");
+
+    // A dsp reset clears quiet, so the first valid report after it is sent
+    // whatever it dropped: nothing waiting, two reports waiting, or a pen
+    // report that was taken.
+    start_injected_pens();
+    expect_scan(PEN_NONE, 0, SENDS_NO_PEN);
+    expect_scan(PEN_NONE, 0, SENDS_NOTHING);
+    expect_scan(PEN_NONE, 0, SENDS_INCOMPLETE);
+    reset_in_scan();
+    expect_scan(PEN_NONE, 1, SENDS_CALIBRATE);
+    expect_scan(PEN_NONE, 0, SENDS_NO_PEN);
+    expect_scan(PEN_NONE, 0, SENDS_NOTHING);
+
+    expect_scan(PEN_X, 0, SENDS_NOTHING);
+    hold_reports();
+    expect_scan(PEN_NONE, 0, SENDS_NOTHING);
+    expect_scan(PEN_NONE, 0, SENDS_INCOMPLETE);
+    reset_in_scan();
+    ready_mode = READY_ALWAYS;
+    expect_scan(PEN_NONE, 1, SENDS_CALIBRATE);
+    expect_scan(PEN_NONE, 0, SENDS_NO_PEN);
+
+    expect_scan(PEN_BOTH, 0, SENDS_PEN_BOTH);
+    expect_scan(PEN_NONE, 0, SENDS_INCOMPLETE);
+    reset_in_scan();
+    expect_scan(PEN_NONE, 1, SENDS_CALIBRATE);
+    expect_scan(PEN_NONE, 0, SENDS_NO_PEN);
+    expect_scan(PEN_NONE, 0, SENDS_NOTHING);
+    check_sends();
   endtask
 
   task automatic test_reset_afe();
@@ -2366,7 +2599,7 @@
     pause_ticks();
     while (ring_lock || table_lock)
       @(posedge clk_ring);
-    if (!head_full || !waiting_full || rpt_valid !== 1'b1)
+    if (!model.report_full || !model.waiting_full || rpt_valid !== 1'b1)
       fail("no report waiting behind the offered one");
     if (afe_sel_grp !== 16'h0001 || afe_drv_amp !== 8'h80)
       fail($sformatf("group select 0x%04h and drive 0x%02h, no burst of group 0", afe_sel_grp, afe_drv_amp));
