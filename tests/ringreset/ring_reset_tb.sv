`timescale 1ns / 1fs

// Ring resets against the table and settings handshakes, and the status epoch, at the ports of sonora
module ring_reset_tb;

  localparam real RING_PERIOD = 50.0;

  localparam logic [7:0] COMMAND_WRITE = 8'h80;
  localparam logic [7:0] COMMAND_READ = 8'h00;

  localparam logic [7:0] ADDR_CTRL = 8'h01;
  localparam logic [7:0] ADDR_BURST_LEN = 8'h04;
  localparam logic [7:0] ADDR_LISTEN_LEN = 8'h05;
  localparam logic [7:0] ADDR_IDLE_LEN = 8'h06;
  localparam logic [7:0] ADDR_DRV_AMP = 8'h08;
  localparam logic [7:0] ADDR_GAIN0 = 8'h0A;
  localparam logic [7:0] ADDR_GAIN1 = 8'h0B;
  localparam logic [7:0] ADDR_GAIN2 = 8'h0C;
  localparam logic [7:0] ADDR_STATUS = 8'h0E;
  localparam logic [7:0] ADDR_TBL_CTRL = 8'h10;
  localparam logic [7:0] ADDR_TBL_DATA0 = 8'h11;

  localparam logic [15:0] STATUS_READY = 16'h0006;
  localparam logic [15:0] TBL_BUSY = 16'h2000;
  localparam logic [15:0] TBL_ERROR = 16'h1000;

  localparam logic [1:0] TABLE_NOISE = 2'd0;
  localparam logic [1:0] TABLE_BASELINE = 2'd1;
  localparam logic [1:0] TABLE_STATUS = 2'd2;

  // run settings
  string part = "table";
  int grade = 144;
  real dsp_period = 6.944;
  real afe_period = 20.833;

  // clk_ring edges of a frame, counted from the edge after the call, at which
  // each payload copy loads and its request rises
  int table_load_edge = 8;
  int table_request_edge = 9;
  int settings_load_edge = 9;
  int settings_request_edge = 10;

  // ports
  logic         clk_dsp = 1'b0;
  logic         clk_afe = 1'b0;
  logic         clk_ring = 1'b0;
  logic         rst_dsp_n = 1'b0;
  logic         rst_afe_n = 1'b0;
  logic         rst_ring_n = 1'b0;
  logic [119:0] afe_smp = '0;
  logic         afe_smp_valid = 1'b0;
  logic [7:0]   cfg_in_data = '0;
  logic         cfg_in_frame = 1'b0;

  logic [7:0]   scan_out;
  logic [63:0]  rpt_data;
  logic         rpt_valid;
  logic         afe_drv_p;
  logic         afe_drv_n;
  logic [7:0]   afe_drv_amp;
  logic [15:0]  afe_sel_grp;
  logic [6:0]   afe_sel_ref0;
  logic [6:0]   afe_sel_ref1;
  logic [39:0]  afe_gain;
  logic [7:0]   cfg_out_data;
  logic         cfg_out_frame;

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

  // The table part compares the block with a second one that gets the same
  // clocks, resets, samples and frames except the status read that the ring
  // reset cuts. Its clocks stand still in the other parts.
  logic         reference_on = 1'b0;
  logic         reference_clk_dsp;
  logic         reference_clk_afe;
  logic         reference_clk_ring;
  logic [7:0]   reference_in_data = '0;
  logic         reference_in_frame = 1'b0;

  logic [7:0]   reference_scan_out;
  logic [63:0]  reference_rpt_data;
  logic         reference_rpt_valid;
  logic         reference_drv_p;
  logic         reference_drv_n;
  logic [7:0]   reference_drv_amp;
  logic [15:0]  reference_sel_grp;
  logic [6:0]   reference_sel_ref0;
  logic [6:0]   reference_sel_ref1;
  logic [39:0]  reference_gain;
  logic [7:0]   reference_out_data;
  logic         reference_out_frame;

  assign reference_clk_dsp = reference_on && clk_dsp;
  assign reference_clk_afe = reference_on && clk_afe;
  assign reference_clk_ring = reference_on && clk_ring;

  sonora reference (
    .clk_dsp(reference_clk_dsp), .scan_clk(1'b0), .rst_dsp_n(rst_dsp_n),
    .tst_mode(1'b0), .scan_en(1'b0),
    .tst_trig_dsp(1'b0), .tst_trig_afe(1'b0),
    .scan_in(8'd0), .scan_out(reference_scan_out),
    .rpt_data(reference_rpt_data), .rpt_valid(reference_rpt_valid), .rpt_ready(1'b1),
    .clk_afe(reference_clk_afe), .rst_afe_n(rst_afe_n),
    .afe_smp(afe_smp), .afe_smp_valid(afe_smp_valid),
    .afe_drv_p(reference_drv_p), .afe_drv_n(reference_drv_n), .afe_drv_amp(reference_drv_amp),
    .afe_sel_grp(reference_sel_grp), .afe_sel_ref0(reference_sel_ref0), .afe_sel_ref1(reference_sel_ref1),
    .afe_gain(reference_gain),
    .clk_ring(reference_clk_ring), .rst_ring_n(rst_ring_n),
    .cfg_in_data(reference_in_data), .cfg_in_frame(reference_in_frame),
    .cfg_out_data(reference_out_data), .cfg_out_frame(reference_out_frame)
  );

  // clocks
  // A stretch lengthens one low phase of clk_ring, so that a ring edge can be
  // placed at a chosen moment against the other clocks.
  real ring_stretch = 0.0;

  initial begin
    #0.7;
    forever #(dsp_period / 2.0) clk_dsp = ~clk_dsp;
  end

  initial begin
    #1.3;
    forever #(afe_period / 2.0) clk_afe = ~clk_afe;
  end

  initial begin
    #2.9;
    forever begin
      clk_ring = 1'b1;
      #(RING_PERIOD / 2.0);
      clk_ring = 1'b0;
      #(RING_PERIOD / 2.0 + ring_stretch);
      ring_stretch = 0.0;
    end
  end

  realtime dsp_edge = 0.0;
  realtime afe_edge = 0.0;

  always @(posedge clk_dsp)
    dsp_edge = $realtime;

  always @(posedge clk_afe)
    afe_edge = $realtime;

  // first rising edge after a moment, of a clock whose last rising edge is known
  function automatic realtime edge_after(realtime last, real period, realtime moment);
    return last + period * ($floor((moment - last) / period) + 1.0);
  endfunction

  function automatic bit near(realtime first, realtime second);
    return first - second < 0.05 && second - first < 0.05;
  endfunction

  // results
  int failures = 0;
  string phase = "start";

  function automatic string run_name();
    return $sformatf("%s, %0d MHz", part, grade);
  endfunction

  function automatic void fail(string message);
    failures++;
    if (failures <= 20)
      $display("  %s: %s", phase, message);
  endfunction

  // front end
  // Every coil channel carries random noise of 1024 to 2047 in magnitude, so
  // that every idle set adds to its bin, and both references stay at zero, so
  // that the lanes pass the samples through unchanged.
  int tick_phase = 0;

  always @(negedge clk_afe) begin
    tick_phase <= (tick_phase == 15) ? 0 : tick_phase + 1;
    afe_smp_valid <= (tick_phase == 15);
    if (tick_phase == 15)
      for (int channel = 0; channel < 8; channel++) begin
        logic [11:0] magnitude;
        magnitude = 12'(1024 + $urandom_range(1023));
        afe_smp[12 * channel +: 12] <= $urandom_range(1) ? magnitude : -magnitude;
      end
  end

  // scan starts and the current group, as the selects show them
  int scan_starts = 0;
  int group = 0;
  realtime scan_start_edge = 0.0;
  logic [15:0] last_selects = '0;

  always @(negedge clk_afe) begin
    if (afe_sel_grp == 16'h0001 && last_selects != 16'h0001) begin
      scan_starts++;
      scan_start_edge = afe_edge;
    end
    for (int index = 0; index < 16; index++)
      if (afe_sel_grp[index])
        group = index;
    last_selects = afe_sel_grp;
  end

  // ring frames
  // Bytes are driven 5 ns after each clk_ring edge, from the edge after the
  // call on, to the block and, if asked, to the reference. Byte 0 is taken at
  // the second edge after the call and a write at the seventh. A TBL_CTRL
  // write's copy loads at the eighth edge and its request rises at the ninth,
  // and a settings write's copy loads at the ninth and its request at the
  // tenth. Bytes 3 and 4 of the read answer are forwarded one cycle behind.
  realtime frame_start = 0.0;

  task automatic ring_frame(input logic [7:0] command, input logic [7:0] address, input logic [15:0] data,
                            input bit to_reference, output logic [15:0] answer,
                            output logic [15:0] reference_answer);
    logic [39:0] bytes;
    logic [39:0] forwarded;
    logic [39:0] reference_forwarded;
    bytes = {data[7:0], data[15:8], address, command, 8'd0};
    @(posedge clk_ring);
    frame_start = $realtime;
    #5;
    for (int position = 0; position < 5; position++) begin
      cfg_in_frame = 1'b1;
      cfg_in_data = bytes[8 * position +: 8];
      if (to_reference) begin
        reference_in_frame = 1'b1;
        reference_in_data = bytes[8 * position +: 8];
      end
      @(posedge clk_ring);
      #5;
      forwarded[8 * position +: 8] = cfg_out_data;
      reference_forwarded[8 * position +: 8] = reference_out_data;
    end
    cfg_in_frame = 1'b0;
    cfg_in_data = '0;
    reference_in_frame = 1'b0;
    reference_in_data = '0;
    @(posedge clk_ring);
    #5;
    answer = {forwarded[31:24], forwarded[39:32]};
    reference_answer = {reference_forwarded[31:24], reference_forwarded[39:32]};
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [15:0] data);
    logic [15:0] answer;
    logic [15:0] reference_answer;
    ring_frame(COMMAND_WRITE, address, data, reference_on, answer, reference_answer);
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [15:0] value,
                           output logic [15:0] reference_value);
    ring_frame(COMMAND_READ, address, 16'h0000, reference_on, value, reference_value);
  endtask

  task automatic wait_status(input logic [15:0] expected);
    logic [15:0] status;
    logic [15:0] reference_status;
    for (int attempt = 0; attempt < 200; attempt++) begin
      ring_read(ADDR_STATUS, status, reference_status);
      if (status == expected && (!reference_on || reference_status == expected))
        return;
    end
    fail($sformatf("STATUS reads 0x%04h, not 0x%04h, after 200 reads", status, expected));
  endtask

  // result of the access that the last TBL_CTRL write started, polled on its busy bit
  task automatic table_result(output logic [63:0] word, output logic [63:0] reference_word);
    logic [15:0] control;
    logic [15:0] reference_control;
    for (int attempt = 0; attempt < 50; attempt++) begin
      ring_read(ADDR_TBL_CTRL, control, reference_control);
      if ((control & TBL_BUSY) == 0 && (!reference_on || (reference_control & TBL_BUSY) == 0))
        break;
    end
    if ((control & (TBL_BUSY | TBL_ERROR)) != 0)
      fail($sformatf("table access ends with TBL_CTRL 0x%04h", control));
    for (int index = 0; index < 4; index++)
      ring_read(ADDR_TBL_DATA0 + 8'(index), word[16 * index +: 16], reference_word[16 * index +: 16]);
  endtask

  task automatic table_read(input logic [1:0] table_id, input logic [7:0] address, output logic [63:0] word,
                            output logic [63:0] reference_word);
    ring_write(ADDR_TBL_CTRL, {table_id, 6'd0, address});
    table_result(word, reference_word);
  endtask

  task automatic release_resets();
    repeat (4) @(posedge clk_ring);
    #3;
    rst_dsp_n = 1'b1;
    rst_afe_n = 1'b1;
    rst_ring_n = 1'b1;
    repeat (4) @(posedge clk_ring);
    wait_status(STATUS_READY);
  endtask

  task automatic short_scans(input logic [15:0] control);
    ring_write(ADDR_BURST_LEN, 16'd1);
    ring_write(ADDR_LISTEN_LEN, 16'd1);
    ring_write(ADDR_IDLE_LEN, 16'd1);
    ring_write(ADDR_CTRL, control);
  endtask

  // Places a clk_ring rising edge at a moment at least ring_edge + 3 cycles
  // ahead, by stretching the next low phase, and returns at the edge
  // ring_edge cycles before it, where a frame is begun that has its edge
  // ring_edge on the moment
  task automatic align_ring(input realtime moment, input int ring_edge);
    realtime next_rise;
    @(posedge clk_ring);
    next_rise = $realtime + RING_PERIOD;
    ring_stretch = (moment - next_rise) - RING_PERIOD * $floor((moment - next_rise) / RING_PERIOD);
    @(posedge clk_ring);
    while ($realtime < moment - real'(ring_edge) * RING_PERIOD - 0.01)
      @(posedge clk_ring);
    if (!near($realtime, moment - real'(ring_edge) * RING_PERIOD))
      fail($sformatf("ring edge at %0.3f ns, %0.3f ns wanted", $realtime, moment - real'(ring_edge) * RING_PERIOD));
  endtask

  // rst_ring_n falls at a moment, or with ring_edge above 0 in the same time
  // step as that clk_ring edge of a frame begun together with it
  realtime reset_fall = 0.0;

  task automatic ring_reset(input realtime moment, input int ring_edge, input int cycles);
    if (ring_edge > 0)
      repeat (ring_edge) @(posedge clk_ring);
    else
      #(moment - $realtime);
    rst_ring_n = 1'b0;
    reset_fall = $realtime;
    repeat (cycles) @(posedge clk_ring);
    #3;
    rst_ring_n = 1'b1;
  endtask

  // request guard
  // Every sweep is placed for a request at a known edge of its frame. A
  // request at another edge, or none by the time rst_ring_n falls after that
  // edge, ends the run, so that a change in the ring node's timing can't
  // leave the moments off the request's arrival unnoticed.
  realtime table_rise = -1.0;
  realtime settings_rise = -1.0;

  always @(posedge dut.u_ring.tbl_req)
    if (table_rise < 0.0)
      table_rise = $realtime;

  always @(posedge dut.u_ring.settings_req)
    if (settings_rise < 0.0)
      settings_rise = $realtime;

  task automatic check_request(input string request, input realtime rise, input realtime start, input int ring_edge,
                               input realtime cut, output bit after_request);
    realtime due;
    due = start + real'(ring_edge - 1) * RING_PERIOD;
    after_request = rise >= 0.0 && rise < cut;
    if (rise >= 0.0 && rise <= cut && !near(rise, due)) begin
      $display("  %s: %s rose at %0.3f ns, clk_ring edge %0.2f of the frame", phase, request, rise,
               (rise - start) / RING_PERIOD + 1.0);
      $display("RINGRESET FAIL: %s: %s rose at clk_ring edge %0.0f of the frame, the moments are placed for edge %0d",
               run_name(), request, (rise - start) / RING_PERIOD + 1.0, ring_edge);
      $finish;
    end
    if ((rise < 0.0 || rise > cut) && cut > due + 0.05) begin
      $display("  %s: %s still low at %0.3f ns, %0.3f ns after clk_ring edge %0d of the frame", phase, request, cut,
               cut - due, ring_edge);
      $display("RINGRESET FAIL: %s: %s did not rise at clk_ring edge %0d of the frame, where the moments are placed",
               run_name(), request, ring_edge);
      $finish;
    end
  endtask

  // ---------------------------------------------------------------------
  // Table access under a ring reset
  // ---------------------------------------------------------------------

  localparam int TABLE_MOMENTS = 40;
  localparam int TABLE_TRIALS = TABLE_MOMENTS + 2;
  localparam logic [7:0] BASELINE_WORD = 8'h05;

  int access_starts = 0;

  always @(posedge clk_dsp)
    if (dut.u_tbl.access_start)
      access_starts++;

  task automatic test_table();
    logic [63:0] baseline;
    logic [63:0] reference_baseline;
    logic [63:0] word;
    logic [63:0] reference_word;
    logic [15:0] control;
    logic [15:0] reference_control;
    int read_scan;
    int lost = 0;
    int empty = 0;
    int baseline_changed = 0;
    int control_wrong = 0;
    int taken = 0;
    int requested = 0;

    reference_on = 1'b1;
    phase = "bring-up";
    release_resets();

    // One calibration scan writes the baselines, then plain scans fill the noise table
    phase = "calibration";
    short_scans(16'h0003);
    wait (scan_starts == 1);
    ring_write(ADDR_CTRL, 16'h0001);
    wait (scan_starts == 2);
    table_read(TABLE_BASELINE, BASELINE_WORD, baseline, reference_baseline);
    if (baseline == 64'd0 || reference_baseline != baseline)
      fail($sformatf("baseline word %0d reads %h, the reference's %h", BASELINE_WORD, baseline,
                     reference_baseline));
    read_scan = scan_starts;

    for (int moment = 0; moment < TABLE_TRIALS; moment++) begin
      realtime request_edge;
      realtime first_capture;
      realtime reset_moment;
      int reset_edge;
      int starts_before;
      bit after_request;
      string when;

      phase = $sformatf("moment %0d", moment);

      // Noise word 0 holds bins 0 to 3 of coil 0, so it gains a bin in scans
      // 0 to 3 mod 8, at the end of group 0's idle window.
      while (scan_starts <= read_scan || scan_starts % 8 > 3 || group < 4)
        @(negedge clk_afe);

      // Status read with rst_ring_n falling on a grid of eighths of a clk_dsp
      // cycle around the first clk_dsp edge after tbl_req rises. The grid is
      // offset by a sixteenth so that no moment meets a clk_dsp edge. The last
      // two moments fall exactly on the copy's load edge and the request edge.
      @(posedge clk_ring);
      request_edge = $realtime + real'(table_request_edge) * RING_PERIOD;
      first_capture = edge_after(dsp_edge, dsp_period, request_edge);
      reset_edge = 0;
      if (moment == TABLE_MOMENTS)
        reset_edge = table_load_edge;
      else if (moment == TABLE_MOMENTS + 1)
        reset_edge = table_request_edge;
      reset_moment = first_capture + (real'(moment - 12) + 0.5) * dsp_period / 8.0;
      for (int ring_edge = table_load_edge - 1; ring_edge <= table_request_edge + 1; ring_edge++)
        if (near(reset_moment, $realtime + real'(ring_edge) * RING_PERIOD))
          reset_moment += 0.1;
      if (reset_edge > 0) begin
        reset_moment = $realtime + real'(reset_edge) * RING_PERIOD;
        when = $sformatf("reset at clk_ring edge %0d, where the %s", reset_edge,
                         reset_edge == table_request_edge ? "request rises" : "copy loads");
      end else begin
        when = $sformatf("reset %0.3f clk_dsp cycles after tbl_req's first clk_dsp edge",
                         (reset_moment - first_capture) / dsp_period);
      end
      starts_before = access_starts;
      table_rise = -1.0;
      fork
        ring_frame(COMMAND_WRITE, ADDR_TBL_CTRL, 16'h8000, 1'b0, control, reference_control);
        ring_reset(reset_moment, reset_edge, 4 + moment % 3);
      join
      check_request("tbl_req", table_rise, frame_start, table_request_edge, reset_fall, after_request);
      if (after_request)
        requested++;
      if (access_starts != starts_before)
        taken++;

      repeat (2) @(posedge clk_ring);
      ring_read(ADDR_TBL_CTRL, control, reference_control);
      if (control != 16'h0000) begin
        control_wrong++;
        fail($sformatf("TBL_CTRL reads 0x%04h after the ring reset", control));
      end

      // program again and read both words
      wait_status(STATUS_READY);
      short_scans(16'h0001);
      wait_status(STATUS_READY);
      table_read(TABLE_NOISE, 8'h00, word, reference_word);
      read_scan = scan_starts;
      if (word != reference_word) begin
        lost++;
        fail($sformatf("%s: noise word 0 reads %h, the reference's %h", when, word, reference_word));
      end
      if (reference_word == 64'd0) begin
        empty++;
        fail("noise word 0 of the reference holds no bins, so a loss could not show");
      end
      table_read(TABLE_BASELINE, BASELINE_WORD, word, reference_word);
      if (word != baseline || reference_word != baseline) begin
        baseline_changed++;
        fail($sformatf("baseline word %0d reads %h, the reference's %h, before the resets %h", BASELINE_WORD, word,
                       reference_word, baseline));
      end
    end

    // The sweep must reach from moments that cut the request before u_tbl
    // takes it to moments after, most of them after tbl_req rose.
    if (taken == 0 || taken == TABLE_TRIALS)
      fail($sformatf("u_tbl took the request at %0d of %0d moments, so the sweep missed its arrival", taken,
                     TABLE_TRIALS));
    if (2 * requested <= TABLE_TRIALS)
      fail($sformatf("only %0d of %0d moments came after tbl_req rose", requested, TABLE_TRIALS));

    if (failures == 0)
      $display("RINGRESET PASS: %s: %0d reset moments (%0d across the arrival in u_tbl, 2 at the load and request edges), %0d after tbl_req rose at clk_ring edge %0d, %0d after u_tbl took the request, noise word 0 and baseline word %0d unchanged, TBL_CTRL 0x0000 after every reset",
               run_name(), TABLE_TRIALS, TABLE_MOMENTS, requested, table_request_edge, taken, BASELINE_WORD);
    else
      $display("RINGRESET FAIL: %s: %0d of %0d reset moments lost noise word 0, %0d changed baseline word %0d, %0d read TBL_CTRL other than 0x0000, %0d without bins to lose (%0d failed checks)",
               run_name(), lost, TABLE_TRIALS, baseline_changed, BASELINE_WORD, control_wrong, empty, failures);
  endtask

  // ---------------------------------------------------------------------
  // Settings transfer under a ring reset
  // ---------------------------------------------------------------------

  localparam logic [39:0] GAINS_OLD = 40'h11_4444_1357;
  localparam logic [39:0] GAINS_WRITTEN = 40'h11_4444_C236;
  localparam logic [39:0] GAINS_RESET = 40'h88_8888_8888;
  localparam int SETTINGS_PHASES = 4;
  localparam int SETTINGS_MOMENTS = 10;

  bit watch_gains = 0;
  bit saw_written = 0;
  int gain_errors = 0;
  logic [39:0] bad_gains;

  // afe_gain changes at clk_afe rising edges, so it is sampled at the falling
  // ones, from the GAIN0 write until rst_ring_n rises
  always @(posedge rst_ring_n)
    watch_gains = 0;

  always @(negedge clk_afe) begin
    if (watch_gains) begin
      if (afe_gain == GAINS_WRITTEN) begin
        saw_written = 1;
      end else if (afe_gain != GAINS_OLD) begin
        gain_errors++;
        bad_gains = afe_gain;
      end
    end
  end

  task automatic restore_gains();
    ring_write(ADDR_GAIN0, GAINS_OLD[15:0]);
    ring_write(ADDR_GAIN1, GAINS_OLD[31:16]);
    ring_write(ADDR_GAIN2, {8'd0, GAINS_OLD[39:32]});
    wait_status(STATUS_READY);
    if (afe_gain != GAINS_OLD)
      fail($sformatf("afe_gain shows %h after the gains were written, %h expected", afe_gain, GAINS_OLD));
  endtask

  task automatic test_settings();
    int mixed = 0;
    int reset_values = 0;
    int taken = 0;
    int trials = 0;
    int requested = 0;
    logic [15:0] answer;
    logic [15:0] reference_answer;

    phase = "bring-up";
    release_resets();

    // The request rises at a clk_ring edge placed at a quarter phase of
    // clk_afe (delay to the first clk_afe edge that can take it), and
    // rst_ring_n falls on a grid of half clk_afe cycles around that edge,
    // offset by a quarter so that no moment meets a clk_afe edge. The last
    // two moments of each phase fall exactly on the copy's load edge and the
    // request edge.
    for (int quarter = 0; quarter < SETTINGS_PHASES; quarter++) begin
      for (int moment = 0; moment < SETTINGS_MOMENTS + 2; moment++) begin
        realtime first_capture;
        realtime request_edge;
        realtime reset_moment;
        real delay;
        int reset_edge;
        int cycles;
        bit after_request;
        string when;

        phase = $sformatf("phase %0d moment %0d", quarter, moment);
        restore_gains();

        delay = (real'(quarter) + 0.5) * afe_period / real'(SETTINGS_PHASES);
        first_capture = edge_after(afe_edge, afe_period, $realtime + real'(settings_request_edge + 6) * RING_PERIOD);
        request_edge = first_capture - delay;
        reset_edge = 0;
        if (moment == SETTINGS_MOMENTS)
          reset_edge = settings_load_edge;
        else if (moment == SETTINGS_MOMENTS + 1)
          reset_edge = settings_request_edge;
        reset_moment = first_capture + (real'(moment - 3) + 0.25) * afe_period / 2.0;
        for (int ring_edge = settings_load_edge - 1; ring_edge <= settings_request_edge + 3; ring_edge++)
          if (near(reset_moment, request_edge + real'(ring_edge - settings_request_edge) * RING_PERIOD))
            reset_moment += 0.1;
        if (reset_edge > 0) begin
          reset_moment = request_edge + real'(reset_edge - settings_request_edge) * RING_PERIOD;
          when = $sformatf("reset at clk_ring edge %0d, where the %s", reset_edge,
                           reset_edge == settings_request_edge ? "request rises" : "copy loads");
        end else begin
          when = $sformatf("reset %0.3f clk_afe cycles after settings_req's first clk_afe edge",
                           (reset_moment - first_capture) / afe_period);
        end
        cycles = 4 + trials % 3;
        align_ring(request_edge, settings_request_edge);

        saw_written = 0;
        gain_errors = 0;
        watch_gains = 1;
        settings_rise = -1.0;
        fork
          ring_frame(COMMAND_WRITE, ADDR_GAIN0, GAINS_WRITTEN[15:0], 1'b0, answer, reference_answer);
          ring_reset(reset_moment, reset_edge, cycles);
        join
        trials++;
        check_request("settings_req", settings_rise, frame_start, settings_request_edge, reset_fall, after_request);
        if (after_request)
          requested++;

        if (saw_written)
          taken++;
        if (gain_errors != 0) begin
          if (bad_gains == GAINS_RESET)
            reset_values++;
          else
            mixed++;
          fail($sformatf("%s (request %0.3f ns ahead of that clk_afe edge): afe_gain shows %h while rst_ring_n is low",
                         when, delay, bad_gains));
        end

        // the resend of the reset values after the release
        for (int cycle = 0; cycle < 60 && afe_gain != GAINS_RESET; cycle++)
          @(posedge clk_ring);
        if (afe_gain != GAINS_RESET)
          fail($sformatf("afe_gain shows %h 60 clk_ring cycles after the release, not the resent reset values",
                         afe_gain));
        wait_status(STATUS_READY);
      end
    end

    if (taken == 0 || taken == trials)
      fail($sformatf("the written gains reached afe_gain in %0d of %0d trials, so the sweep missed the request's arrival",
                     taken, trials));
    if (2 * requested <= trials)
      fail($sformatf("only %0d of %0d moments came after settings_req rose", requested, trials));

    if (failures == 0)
      $display("RINGRESET PASS: %s: %0d reset moments (%0d request phases, %0d across the arrival in u_seq and 2 at the load and request edges each), %0d after settings_req rose at clk_ring edge %0d, afe_gain only old or written gains while rst_ring_n was low (written gains at %0d), reset values resent after every release",
               run_name(), trials, SETTINGS_PHASES, SETTINGS_MOMENTS, requested, settings_request_edge, taken);
    else
      $display("RINGRESET FAIL: %s: %0d of %0d reset moments showed the reset values on afe_gain while rst_ring_n was low, %0d a mix (%0d failed checks)",
               run_name(), reset_values, trials, mixed, failures);
  endtask

  // ---------------------------------------------------------------------
  // Status epoch
  // ---------------------------------------------------------------------

  localparam int EPOCH_READS = 32;
  localparam int SCAN_TICKS = 48;
  // The first set of a scan is counted about five clk_dsp cycles after the
  // tick that writes it into the FIFO. The reads sample the status from six
  // cycles before that on, one cycle later in each scan.
  localparam int COUNT_LATENCY = 5;
  localparam int FIRST_OFFSET = -6;

  // Epoch and first-set mark of every set as it leaves the FIFO, numbered as
  // sets counts them
  int popped = 0;
  bit set_epoch [int];
  bit set_first [int];

  always @(posedge clk_dsp) begin
    if (rst_dsp_n && dut.rd_pop) begin
      popped++;
      set_epoch[popped] = dut.rd_tag.epoch;
      set_first[popped] = dut.rd_tag.group == 4'd0 && dut.rd_tag.window == 2'd0 && dut.rd_tag.index == 8'd0;
    end
  end

  task automatic test_epoch();
    realtime next_start;
    logic [63:0] word;
    logic [63:0] reference_word;
    int wrong = 0;
    int first_reads = 0;
    int first_wrong = 0;

    phase = "bring-up";
    release_resets();
    short_scans(16'h0001);
    wait (scan_starts == 1);
    next_start = scan_start_edge;

    for (int read = 0; read < EPOCH_READS; read++) begin
      realtime sample_edge;
      int starts;
      realtime write_start;
      int sets;
      bit epoch;
      bit expected;
      bit after_request;

      phase = $sformatf("read %0d", read);

      // A new drive amplitude in every scan, so the next scan start toggles the epoch
      ring_write(ADDR_DRV_AMP, 16'h0040 + 16'(read % 2));
      wait_status(STATUS_READY);

      // u_tbl samples the status two clk_dsp edges after the first one that
      // sees tbl_req, so the request edge is placed half a cycle before that.
      starts = scan_starts;
      next_start += real'(SCAN_TICKS * 16) * afe_period;
      sample_edge = next_start + 16.0 * afe_period + real'(COUNT_LATENCY + FIRST_OFFSET + read) * dsp_period;
      sample_edge = edge_after(dsp_edge, dsp_period, sample_edge - dsp_period / 2.0);
      align_ring(sample_edge - 2.5 * dsp_period, table_request_edge);
      table_rise = -1.0;
      ring_write(ADDR_TBL_CTRL, {TABLE_STATUS, 14'd0});
      write_start = frame_start;
      if (scan_starts != starts + 1 || !near(scan_start_edge, next_start))
        fail($sformatf("scan started at %0.3f ns, %0.3f ns expected", scan_start_edge, next_start));

      table_result(word, reference_word);
      check_request("tbl_req", table_rise, write_start, table_request_edge, $realtime, after_request);
      sets = int'(word[31:0]);
      epoch = word[51];
      expected = (sets == 0) ? 1'b0 : set_epoch[sets];
      if (sets > popped)
        fail($sformatf("sets reads %0d, only %0d sets left the FIFO", sets, popped));
      if (sets > 0 && set_first[sets])
        first_reads++;
      if (epoch != expected) begin
        wrong++;
        if (sets > 0 && set_first[sets])
          first_wrong++;
        fail($sformatf("sets %0d, epoch bit %0d, the set's tag carries %0d", sets, epoch, expected));
      end
    end

    // Reads must have met the count of a scan's first set, and come before it
    if (first_reads < 4 || first_reads > EPOCH_READS - 4)
      fail($sformatf("%0d of %0d reads returned the count of a scan's first set, so the reads are not around its count",
                     first_reads, EPOCH_READS));

    if (failures == 0)
      $display("RINGRESET PASS: %s: %0d status reads around scan starts (%0d returned a scan's first set, %0d an earlier set), tbl_req at clk_ring edge %0d, bit 3 always the epoch of set sets",
               run_name(), EPOCH_READS, first_reads, EPOCH_READS - first_reads, table_request_edge);
    else
      $display("RINGRESET FAIL: %s: %0d of %0d status reads with bit 3 not the epoch of set sets (%0d of %0d at a scan's first set) (%0d failed checks)",
               run_name(), wrong, EPOCH_READS, first_wrong, first_reads, failures);
  endtask

  // ---------------------------------------------------------------------

  initial begin
    void'($value$plusargs("part=%s", part));
    void'($value$plusargs("grade=%d", grade));
    void'($value$plusargs("table_load=%d", table_load_edge));
    void'($value$plusargs("table_request=%d", table_request_edge));
    void'($value$plusargs("settings_load=%d", settings_load_edge));
    void'($value$plusargs("settings_request=%d", settings_request_edge));
    if (grade == 160) begin
      dsp_period = 6.25;
      afe_period = 18.75;
    end else if (grade != 144) begin
      $display("RINGRESET FAIL: %s: no grade %0d MHz", run_name(), grade);
      $finish;
    end
    void'($urandom(grade));
    $display("%s: clk_dsp %0.3f ns, clk_afe %0.3f ns, clk_ring %0.3f ns", run_name(), dsp_period, afe_period,
             RING_PERIOD);
    $display("%s: table copy and request at clk_ring edges %0d and %0d, settings copy and request at %0d and %0d",
             run_name(), table_load_edge, table_request_edge, settings_load_edge, settings_request_edge);

    case (part)
      "table": test_table();
      "settings": test_settings();
      "epoch": test_epoch();
      default: $display("RINGRESET FAIL: %s: no such part", run_name());
    endcase
    $finish;
  end

  initial begin
    #10ms;
    $display("RINGRESET FAIL: %s: time-out in %s", run_name(), phase);
    $finish;
  end

endmodule
