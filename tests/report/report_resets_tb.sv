// clk_afe and clk_ring resets while quiet is set, seen at the ports of sonora
`timescale 1ns/1ps

module report_resets_tb;

  logic clk_dsp = 1'b0;
  logic clk_afe = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_dsp_n = 1'b0;
  logic rst_afe_n = 1'b0;
  logic rst_ring_n = 1'b0;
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
    .clk_dsp(clk_dsp), .scan_clk(1'b0), .rst_dsp_n(rst_dsp_n),
    .tst_mode(1'b0), .scan_en(1'b0),
    .tst_trig_dsp(1'b0), .tst_trig_afe(1'b0),
    .scan_in(8'd0), .scan_out(scan_out),
    .rpt_data(rpt_data), .rpt_valid(rpt_valid), .rpt_ready(1'b1),
    .clk_afe(clk_afe), .rst_afe_n(rst_afe_n),
    .afe_smp(afe_smp), .afe_smp_valid(afe_smp_valid),
    .afe_drv_p(afe_drv_p), .afe_drv_n(afe_drv_n), .afe_drv_amp(afe_drv_amp),
    .afe_sel_grp(afe_sel_grp), .afe_sel_ref0(afe_sel_ref0), .afe_sel_ref1(afe_sel_ref1),
    .afe_gain(afe_gain),
    .clk_ring(clk_ring), .rst_ring_n(rst_ring_n),
    .cfg_in_data(cfg_in_data), .cfg_in_frame(cfg_in_frame),
    .cfg_out_data(cfg_out_data), .cfg_out_frame(cfg_out_frame)
  );

  always #3.472 clk_dsp = ~clk_dsp;
  always #10.4165 clk_afe = ~clk_afe;
  always #25 clk_ring = ~clk_ring;

  // A scan lasts 64 sets of 48 clk_dsp cycles, about 21.3 us
  localparam real SCAN_NS = 64.0 * 48.0 * 6.944;

  int failures = 0;
  string phase = "start";

  function automatic void fail(string message);
    failures++;
    $display("REPORT FAIL: %s: %s", phase, message);
  endfunction

  // Front end: a set every 16 clk_afe cycles. With the pen present every
  // coil channel carries 1000 and the references stay at zero, so every
  // coil gets an amplitude over a baseline calibrated on zero samples.
  bit pen = 0;
  int tick_phase = 0;

  always @(negedge clk_afe) begin
    tick_phase <= (tick_phase == 15) ? 0 : tick_phase + 1;
    afe_smp_valid <= (tick_phase == 15);
    afe_smp <= pen ? {24'd0, {8{12'd1000}}} : '0;
  end

  // Scan ends, as the group select leaves group 15
  int scan_ends = 0;
  logic [15:0] last_group = '0;

  always @(posedge clk_afe) begin
    if (last_group == 16'h8000 && afe_sel_grp != 16'h8000)
      scan_ends++;
    last_group <= afe_sel_grp;
  end

  // MCU side, taking every report at once
  int valid_reports = 0;
  int pen_reports = 0;
  int no_pen_reports = 0;
  int invalid_reports = 0;
  int calibration_reports = 0;

  always @(posedge clk_dsp) begin
    if (rpt_valid === 1'b1) begin
      if (rpt_data[63]) begin
        valid_reports++;
        if (rpt_data[60] || rpt_data[59])
          pen_reports++;
        else
          no_pen_reports++;
      end else begin
        invalid_reports++;
        if (rpt_data[61])
          calibration_reports++;
      end
      $display("%0.1f ns  %s  report %h", $realtime, phase, rpt_data);
    end else if (rpt_valid !== 1'b0 && rst_dsp_n) begin
      fail("rpt_valid unknown");
    end
  end

  // Ring frames of five bytes, driven after the rising edge. The forwarded
  // byte is read one cycle behind the byte sent.
  localparam int ADDR_CTRL = 'h01;
  localparam int ADDR_BURST_LEN = 'h04;
  localparam int ADDR_LISTEN_LEN = 'h05;
  localparam int ADDR_IDLE_LEN = 'h06;
  localparam int ADDR_STATUS = 'h0E;

  task automatic ring_frame(input logic [7:0] command, input logic [7:0] address, input logic [15:0] data,
                            output logic [15:0] answer);
    logic [39:0] bytes;
    logic [39:0] forwarded;
    bytes = {data[7:0], data[15:8], address, command, 8'd0};
    @(posedge clk_ring);
    #5;
    for (int position = 0; position < 5; position++) begin
      cfg_in_frame = 1'b1;
      cfg_in_data = bytes[8 * position +: 8];
      @(posedge clk_ring);
      #5;
      forwarded[8 * position +: 8] = cfg_out_data;
    end
    cfg_in_frame = 1'b0;
    cfg_in_data = '0;
    @(posedge clk_ring);
    #5;
    answer = {forwarded[31:24], forwarded[39:32]};
  endtask

  // Transfers are done once STATUS shows busy low and the shadow copy valid
  task automatic settings_settle();
    logic [15:0] status;
    for (int attempt = 0; attempt < 400; attempt++) begin
      ring_frame(8'h00, ADDR_STATUS, 16'h0000, status);
      if (status[1:0] == 2'b10)
        return;
    end
    fail("STATUS never showed the settings transferred");
  endtask

  // Short scans: one burst, two listen and one idle set a group. Each
  // register is read back, since a frame cut by a reset is dropped.
  task automatic write_settings(input logic [15:0] control);
    logic [7:0] addresses [4];
    logic [15:0] values [4];
    logic [15:0] answer;
    addresses = '{ADDR_BURST_LEN, ADDR_LISTEN_LEN, ADDR_IDLE_LEN, ADDR_CTRL};
    values = '{16'd1, 16'd2, 16'd1, control};
    for (int index = 0; index < 4; index++)
      ring_frame(8'h80, addresses[index], values[index], answer);
    for (int index = 0; index < 4; index++) begin
      ring_frame(8'h00, addresses[index], 16'h0000, answer);
      if (answer != values[index])
        fail($sformatf("register 0x%02h reads 0x%04h after writing 0x%04h", addresses[index], answer,
                       values[index]));
    end
    settings_settle();
  endtask

  // Waits poll on clk_afe and fail past their time limit
  task automatic wait_scans(input int count);
    int target;
    realtime limit;
    target = scan_ends + count;
    limit = $realtime + SCAN_NS * (count + 4);
    while (scan_ends < target && $realtime < limit)
      @(posedge clk_afe);
    if (scan_ends < target)
      fail($sformatf("only %0d of %0d scans ended", count - (target - scan_ends), count));
  endtask

  function automatic int reports_of(string kind);
    case (kind)
      "pen": return pen_reports;
      "no-pen": return no_pen_reports;
      "valid": return valid_reports;
      "calibration": return calibration_reports;
      default: return invalid_reports;
    endcase
  endfunction

  task automatic wait_report(input string kind, input int scans);
    int target;
    realtime limit;
    target = reports_of(kind) + 1;
    limit = $realtime + SCAN_NS * scans;
    while (reports_of(kind) < target && $realtime < limit)
      @(posedge clk_afe);
    if (reports_of(kind) < target)
      fail($sformatf("no %s report within %0d scans", kind, scans));
  endtask

  // Quiet is set, and no valid report may reach the MCU over the next scans
  task automatic expect_silence(input int scans);
    int valid_before;
    valid_before = valid_reports;
    wait_scans(scans);
    if (valid_reports != valid_before)
      fail($sformatf("%0d valid reports sent while quiet was set", valid_reports - valid_before));
  endtask

  // A pen comes and goes: one pen report or more, then exactly one no-pen
  // report, then silence. This shows that reports are made and sent.
  task automatic pen_comes_and_goes();
    int no_pen_before;
    no_pen_before = no_pen_reports;
    pen = 1;
    wait_report("pen", 4);
    pen = 0;
    wait_report("no-pen", 4);
    if (no_pen_reports != no_pen_before + 1)
      fail($sformatf("%0d no-pen reports while the pen was present", no_pen_reports - no_pen_before - 1));
    expect_silence(3);
  endtask

  task automatic wait_group(input int group);
    wait (afe_sel_grp == 16'(1 << group));
    @(posedge clk_afe);
  endtask

  initial begin : watchdog
    #(SCAN_NS * 120.0);
    $display("REPORT FAIL: time-out in %s", phase);
    $finish;
  end

  int valid_before;
  int invalid_before;

  initial begin
    // Resets held four clk_ring cycles, over the minimum of each domain
    repeat (4) @(posedge clk_ring);
    rst_dsp_n = 1'b1;
    rst_afe_n = 1'b1;
    rst_ring_n = 1'b1;
    repeat (4) @(posedge clk_ring);

    // Baseline on zero samples, then the first no-pen report, which is sent
    phase = "calibration";
    write_settings(16'h0003);
    wait_report("calibration", 8);
    wait_report("calibration", 4);
    write_settings(16'h0001);
    phase = "first no-pen";
    wait_report("valid", 6);
    if (no_pen_reports != 1 || pen_reports != 0)
      fail($sformatf("first valid reports: %0d no-pen and %0d pen, one no-pen expected", no_pen_reports,
                     pen_reports));
    phase = "quiet";
    expect_silence(3);

    // clk_afe reset in group 5. The cut scan may give an invalid report,
    // but the complete scans after it give no-pen reports, which are dropped.
    phase = "rst_afe_n";
    wait_group(5);
    invalid_before = invalid_reports;
    rst_afe_n = 1'b0;
    repeat (4) @(posedge clk_afe);
    #3;
    rst_afe_n = 1'b1;
    expect_silence(4);
    $display("rst_afe_n: %0d invalid reports after the reset", invalid_reports - invalid_before);
    phase = "pen after rst_afe_n";
    pen_comes_and_goes();

    // clk_ring reset in group 7. CTRL.run returns to 0, so scanning stops at
    // the scan end until the settings are written again.
    phase = "rst_ring_n";
    wait_group(7);
    valid_before = valid_reports;
    rst_ring_n = 1'b0;
    repeat (4) @(posedge clk_ring);
    #3;
    rst_ring_n = 1'b1;
    repeat (4) @(posedge clk_ring);
    write_settings(16'h0001);
    expect_silence(4);
    if (valid_reports != valid_before)
      fail("valid report sent across the ring reset");
    phase = "pen after rst_ring_n";
    pen_comes_and_goes();

    // Both together, in group 10
    phase = "rst_afe_n and rst_ring_n";
    wait_group(10);
    valid_before = valid_reports;
    rst_afe_n = 1'b0;
    rst_ring_n = 1'b0;
    repeat (4) @(posedge clk_ring);
    #3;
    rst_afe_n = 1'b1;
    rst_ring_n = 1'b1;
    repeat (4) @(posedge clk_ring);
    write_settings(16'h0001);
    expect_silence(4);
    if (valid_reports != valid_before)
      fail("valid report sent across the resets");
    phase = "pen after both resets";
    pen_comes_and_goes();

    if (failures == 0)
      $display("REPORT PASS: sonora, quiet kept through rst_afe_n, rst_ring_n and both (%0d reports: %0d pen, %0d no-pen, %0d invalid, %0d scans)",
               valid_reports + invalid_reports, pen_reports, no_pen_reports, invalid_reports, scan_ends);
    else
      $display("REPORT FAIL: sonora, %0d failed checks", failures);
    $finish;
  end

endmodule
