`timescale 1ns / 1ps

// Self-checking top-level testbench of the Sonora-EMR scanner engine.
module sonora_tb;
  import sonora_model_pkg::*;
  import sonora_bench_pkg::*;

  localparam int ADDR_STATUS = 'h0E;
  localparam int ADDR_TBL_CTRL = 'h10;
  localparam int ADDR_TBL_DATA0 = 'h11;

  localparam int TABLE_NOISE = 0;
  localparam int TABLE_BASELINE = 1;
  localparam int TABLE_STATUS = 2;
  localparam int TABLE_NONE = 3;

  // What became of a tick at the design.
  localparam int FATE_ACCEPTED = 0;
  localparam int FATE_IGNORED = 1;
  localparam int FATE_DISCARDED = 2;
  localparam int FATE_UNCERTAIN = 3;

  // sequencer windows
  localparam int IN_BURST = 0;
  localparam int IN_LISTEN = 1;
  localparam int IN_IDLE = 2;

  localparam int PENDING_WRITE = 0;
  localparam int PENDING_RESENT = 1;

  localparam int EVENT_RESET_DSP = 0;
  localparam int EVENT_RESET_AFE = 1;
  localparam int EVENT_RESET_RING = 2;

  localparam int INJECT_NONE = 0;
  localparam int INJECT_PEN = 1;
  localparam int INJECT_NOISE = 2;

  localparam real RING_PERIOD_NS = 50.0;
  localparam real DRIVE_DELAY_NS = 1.0;
  localparam real TABLE_SAFE_NS = 110.0;
  localparam longint REPORT_LATENCY_CYCLES = 4000;

  // ports
  logic         clk_dsp = 0;
  logic         scan_clk = 0;
  logic         rst_dsp_n = 0;
  logic         tst_mode = 0;
  logic         scan_en = 0;
  logic         tst_trig_dsp = 0;
  logic         tst_trig_afe = 0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;
  logic [63:0]  rpt_data;
  logic         rpt_valid;
  logic         rpt_ready = 0;
  logic         clk_afe = 0;
  logic         rst_afe_n = 0;
  logic [119:0] afe_smp = '0;
  logic         afe_smp_valid = 0;
  logic         afe_drv_p;
  logic         afe_drv_n;
  logic [7:0]   afe_drv_amp;
  logic [15:0]  afe_sel_grp;
  logic [6:0]   afe_sel_ref0;
  logic [6:0]   afe_sel_ref1;
  logic [39:0]  afe_gain;
  logic         clk_ring = 0;
  logic         rst_ring_n = 0;
  logic [7:0]   cfg_in_data = '0;
  logic         cfg_in_frame = 0;
  logic [7:0]   cfg_out_data;
  logic         cfg_out_frame;

  sonora dut (
    .clk_dsp       (clk_dsp),
    .scan_clk      (scan_clk),
    .rst_dsp_n     (rst_dsp_n),
    .tst_mode      (tst_mode),
    .scan_en       (scan_en),
    .tst_trig_dsp  (tst_trig_dsp),
    .tst_trig_afe  (tst_trig_afe),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .rpt_data      (rpt_data),
    .rpt_valid     (rpt_valid),
    .rpt_ready     (rpt_ready),
    .clk_afe       (clk_afe),
    .rst_afe_n     (rst_afe_n),
    .afe_smp       (afe_smp),
    .afe_smp_valid (afe_smp_valid),
    .afe_drv_p     (afe_drv_p),
    .afe_drv_n     (afe_drv_n),
    .afe_drv_amp   (afe_drv_amp),
    .afe_sel_grp   (afe_sel_grp),
    .afe_sel_ref0  (afe_sel_ref0),
    .afe_sel_ref1  (afe_sel_ref1),
    .afe_gain      (afe_gain),
    .clk_ring      (clk_ring),
    .rst_ring_n    (rst_ring_n),
    .cfg_in_data   (cfg_in_data),
    .cfg_in_frame  (cfg_in_frame),
    .cfg_out_data  (cfg_out_data),
    .cfg_out_frame (cfg_out_frame)
  );

  // clocks
  real period_ns = 6.944;
  real afe_period_ns = 20.832;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 6.944;
    afe_period_ns = 3.0 * period_ns;
    forever #(period_ns / 2.0) clk_dsp = ~clk_dsp;
  end

  // clk_afe keeps exactly three clk_dsp periods, so that a tick every 16
  // clk_afe cycles is exactly 48 clk_dsp cycles, at an arbitrary phase.
  initial begin
    #1.3;
    forever #(afe_period_ns / 2.0) clk_afe = ~clk_afe;
  end

  initial begin
    #2.9;
    forever #(RING_PERIOD_NS / 2.0) clk_ring = ~clk_ring;
  end

  longint dsp_cycle = 0;
  longint afe_cycle = 0;

  always @(posedge clk_dsp)
    dsp_cycle++;

  // results
  int    errors = 0;
  string test_name = "workload";
  random_source random;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("%0.1f ns  CHECK FAILED  %s", $realtime, message);
  endfunction

  function automatic void finish_run();
    if (errors == 0) begin
      $display("%0.1f ns  test %s done, no failed check", $realtime, test_name);
      $display("BENCH PASS");
    end else begin
      $display("%0.1f ns  test %s done, %0d failed checks", $realtime, test_name, errors);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  // ---------------------------------------------------------------------
  // Reference model and settings
  // ---------------------------------------------------------------------

  sonora_model model;
  coil_scene   scene;

  typedef struct packed {
    logic [7:0]  kind;
    logic [7:0]  address;
    logic [15:0] data;
    logic        confirmed;
  } pending_t;

  pending_t pending [$];

  // register image for the outputs that the model does not carry
  int unsigned output_shadow [16];
  int unsigned output_active [16];

  typedef struct packed {
    logic [31:0] tick;
    logic [7:0]  kind;
  } scheduled_t;

  scheduled_t scheduled [$];

  typedef struct packed {
    logic [31:0] after_tick;
    logic [31:0] request;
    logic [1:0]  table_id;
    logic [7:0]  address;
  } table_expect_t;

  table_expect_t table_expects [$];
  logic [63:0]   expected_word [int];
  int            next_request = 0;

  function automatic void reset_output_image();
    foreach (output_shadow[address])
      output_shadow[address] = 0;
    output_shadow[ADDR_DRV_AMP] = 'h0080;
    output_shadow[ADDR_REF_SEL] = 'h7F3F;
    output_shadow[ADDR_GAIN0] = 'h8888;
    output_shadow[ADDR_GAIN1] = 'h8888;
    output_shadow[ADDR_GAIN2] = 'h0088;
  endfunction

  function automatic void apply_pending(bit all_of_them);
    while (pending.size() > 0 && (all_of_them || pending[0].confirmed)) begin
      if (pending[0].kind == PENDING_RESENT) begin
        model.settings_resent();
      end else begin
        model.write_reg(int'(pending[0].address), int'(pending[0].data));
        if (pending[0].address < 16)
          output_shadow[pending[0].address] = int'(pending[0].data) & model.register_mask(int'(pending[0].address));
      end
      void'(pending.pop_front());
    end
  endfunction

  // ---------------------------------------------------------------------
  // Front end
  // ---------------------------------------------------------------------

  typedef struct packed {
    logic        running;
    logic [3:0]  group;
    logic [7:0]  drive_amp;
    logic [6:0]  ref0;
    logic [6:0]  ref1;
    logic [39:0] gain;
  } seen_t;

  typedef struct packed {
    logic        running;
    logic [3:0]  group;
    logic [1:0]  window;
    logic [7:0]  index;
    logic [2:0]  scan;
    logic [15:0] increment;
    logic [7:0]  pattern;
  } model_state_t;

  int  front_latency = 1;
  int  tick_gap = 16;
  bit  ticks_on = 0;
  bit  quiet = 1;
  bit  quiet_until_start = 0;
  bit  state_checks = 1;
  int  inject_mode = INJECT_NONE;
  int  tick_count = 0;
  longint next_tick_cycle = 0;
  longint last_tick_cycle = -1;
  int  model_ticked = -1;
  int  scan_starts = 0;
  int  pattern_id = 0;
  int  active_pattern = 0;
  bit  counters_known = 1;

  real          tick_time [int];
  logic [119:0] delivered [int];
  logic [119:0] taken [int];
  seen_t        seen [int];
  int           fate [int];
  model_state_t modeled [int];
  logic [31:0]  model_sets [int];
  logic [1:0]   model_flags [int];

  // pen injected per scan: coil centres in 1/256 coil, and a flat top
  int inject_x = 32 * 256;
  int inject_y = 32 * 256;
  int inject_flat_x = 0;
  int inject_flat_y = 0;
  int pattern_x [int];
  int pattern_y [int];
  int pattern_flat_x [int];
  int pattern_flat_y [int];
  real truth_x [int];
  real truth_y [int];
  bit  truth_known [int];

  function automatic logic [119:0] pack_set(sample_set_t samples);
    logic [119:0] packed_set;
    for (int channel = 0; channel < 10; channel++)
      packed_set[12 * channel +: 12] = samples[channel];
    return packed_set;
  endfunction

  function automatic void unpack_set(logic [119:0] packed_set, output logic signed [11:0] samples [10]);
    for (int channel = 0; channel < 10; channel++)
      samples[channel] = packed_set[12 * channel +: 12];
  endfunction

  function automatic real injected_amplitude(int coil, int centre, int flat);
    real distance;
    int  position;
    position = coil % 64;
    if (flat == 1)
      return (position == centre / 256 || position == centre / 256 + 1) ? 1.0 : 0.25;
    if (flat >= 2)
      return 0.0;
    distance = real'(position) - real'(centre) / 256.0;
    return pen_profile(distance, 1.2);
  endfunction

  // Samples written straight from the model's sequencer state of the set.
  function automatic logic [119:0] injected_set(int source);
    sample_set_t  samples;
    model_state_t state;
    real          angle;
    real          amplitude;
    int           coil;
    int           bin;
    int           phase;
    int           cosine;
    int           sine;

    foreach (samples[channel])
      samples[channel] = '0;
    if (!modeled.exists(source))
      return pack_set(samples);
    state = modeled[source];
    if (!state.running)
      return pack_set(samples);

    if (inject_mode == INJECT_PEN && state.window == IN_LISTEN) begin
      angle = 2.0 * PI * real'((16 * int'(state.index) * int'(state.increment)) % 65536) / 65536.0;
      for (int channel = 0; channel < 8; channel++) begin
        coil = 8 * int'(state.group) + channel;
        if (coil < 64)
          amplitude = injected_amplitude(coil, pattern_x[state.pattern], pattern_flat_x[state.pattern]);
        else
          amplitude = injected_amplitude(coil, pattern_y[state.pattern], pattern_flat_y[state.pattern]);
        samples[channel] = to_sample(1500.0 * amplitude * $cos(angle + 0.7));
      end
    end

    // Full-scale samples of the sign of cos + sin at the bin's phase, so
    // that both sums of the loud coils saturate negative.
    if (inject_mode == INJECT_NOISE && state.window == IN_IDLE) begin
      bin = int'(state.scan) % 8;
      phase = (int'(state.index) * model.bin_step[bin]) % 256;
      cosine = model.cos8[phase];
      sine = model.sin8[phase];
      for (int channel = 0; channel < 8; channel++) begin
        coil = 8 * int'(state.group) + channel;
        if (coil % 16 == 5)
          samples[channel] = (cosine + sine >= 0) ? -12'sd2048 : 12'sd2047;
        else if (coil == 0)
          samples[channel] = to_sample(600.0 * $cos(2.0 * PI * real'(phase) / 256.0));
        else if (coil % 16 == 9)
          samples[channel] = to_sample(40.0 * real'(coil % 7 + 1) * $cos(2.0 * PI * real'(phase) / 256.0));
      end
    end
    return pack_set(samples);
  endfunction

  function automatic bit started_at(int u);
    if (!seen.exists(u) || !seen[u].running || seen[u].group != 0)
      return 0;
    if (!seen.exists(u - 1))
      return 1;
    return !seen[u - 1].running || seen[u - 1].group != 0;
  endfunction

  function automatic void run_scheduled(int u);
    while (scheduled.size() > 0 && int'(scheduled[0].tick) <= u) begin
      case (int'(scheduled[0].kind))
        EVENT_RESET_DSP: model.reset_dsp();
        EVENT_RESET_AFE: model.reset_afe();
        EVENT_RESET_RING: begin
          model.reset_ring();
          model.settings_resent();
          reset_output_image();
        end
        default: ;
      endcase
      void'(scheduled.pop_front());
    end
  endfunction

  function automatic void run_table_expects(int u);
    int keep [$];
    for (int position = 0; position < table_expects.size(); position++) begin
      if (int'(table_expects[position].after_tick) > u) begin
        keep.push_back(position);
        continue;
      end
      case (int'(table_expects[position].table_id))
        TABLE_NOISE:
          expected_word[table_expects[position].request] = model.noise_read_clear(table_expects[position].address);
        TABLE_BASELINE:
          expected_word[table_expects[position].request] = {32'b0, model.baseline_word(table_expects[position].address)};
        default:
          expected_word[table_expects[position].request] = '0;
      endcase
    end
    begin
      table_expect_t remaining [$];
      foreach (keep[position])
        remaining.push_back(table_expects[keep[position]]);
      table_expects = remaining;
    end
  endfunction

  // The model takes tick u once the design's outputs after tick u are known,
  // so that a scan start that the design made can be matched exactly.
  function automatic void model_step(int u);
    logic signed [11:0] samples [10];
    bit boundary;
    bit started;
    bit model_started;
    model_state_t state;

    run_scheduled(u);

    boundary = !model.running || model.at_scan_end();
    started = started_at(u);
    if (boundary && started)
      apply_pending(1);
    else if (!boundary)
      apply_pending(0);

    unpack_set(delivered[u], samples);
    case (fate.exists(u) ? fate[u] : FATE_ACCEPTED)
      FATE_IGNORED: ;
      FATE_DISCARDED: model.tick(samples, 0);
      default: model.tick(samples, 1);
    endcase
    model_ticked = u;

    model_started = boundary && model.running;
    if (model_started) begin
      scan_starts++;
      active_pattern = pattern_id;
      if (next_pen_valid) begin
        scene.pen_present = next_pen_present;
        scene.pen_x = next_pen_x;
        scene.pen_y = next_pen_y;
        next_pen_valid = 0;
      end
      foreach (output_active[address])
        output_active[address] = output_shadow[address];
      pattern_x[pattern_id] = inject_x;
      pattern_y[pattern_id] = inject_y;
      pattern_flat_x[pattern_id] = inject_flat_x;
      pattern_flat_y[pattern_id] = inject_flat_y;
      truth_x[scan_starts] = scene.pen_x;
      truth_y[scan_starts] = scene.pen_y;
      truth_known[scan_starts] = scene.pen_present && inject_mode == INJECT_NONE && positions_known;
    end
    if (quiet_until_start && started) begin
      quiet = 0;
      quiet_until_start = 0;
    end

    state.running = model.running;
    state.group = 4'(model.cur_group());
    state.window = 2'(model.cur_window());
    state.index = 8'(model.cur_index());
    state.scan = 3'(model.scan_count);
    state.increment = 16'(model.drive_increment());
    state.pattern = 8'(active_pattern);
    modeled[u] = state;
    model_sets[u] = model.sets_processed();
    model_flags[u] = model.base_valid();

    if (state_checks && tick_gap == 16 && seen.exists(u) && fate_of(u) != FATE_IGNORED)
      check_state(u);

    while (model.reports_pending() > 0)
      report_issue(model.pop_report(), scan_starts);

    run_table_expects(u);
  endfunction

  function automatic int fate_of(int u);
    return fate.exists(u) ? fate[u] : FATE_ACCEPTED;
  endfunction

  function automatic void check_state(int u);
    logic [15:0] select;
    logic [7:0]  amp;
    select = seen[u].running ? 16'(1) << seen[u].group : 16'b0;
    if (seen[u].running != model.running || (model.running && seen[u].group != 4'(model.cur_group())))
      fail($sformatf("tick %0d: coil select 0x%04h, model group %0d window %0d",
                     u, select, model.cur_group(), model.cur_window()));
    amp = model.driving() ? 8'(output_active[ADDR_DRV_AMP]) : 8'h00;
    if (seen[u].drive_amp != amp)
      fail($sformatf("tick %0d: afe_drv_amp 0x%02h, expected 0x%02h", u, seen[u].drive_amp, amp));
    if (model.running) begin
      if (seen[u].ref0 != 7'(output_active[ADDR_REF_SEL]) || seen[u].ref1 != 7'(output_active[ADDR_REF_SEL] >> 8))
        fail($sformatf("tick %0d: reference selects %0d %0d, expected REF_SEL 0x%04h",
                       u, seen[u].ref0, seen[u].ref1, output_active[ADDR_REF_SEL]));
      if (seen[u].gain != {8'(output_active[ADDR_GAIN2]), 16'(output_active[ADDR_GAIN1]), 16'(output_active[ADDR_GAIN0])})
        fail($sformatf("tick %0d: afe_gain 0x%010h", u, seen[u].gain));
    end
  endfunction

  // drive waveform: complementary in a burst, restarted at each burst
  int  burst_cycles = 0;
  int  first_high = -1;

  task automatic check_drive();
    int expected;
    if (tst_mode)
      return;
    if (!rst_afe_n) begin
      if (afe_drv_p || afe_drv_n || afe_drv_amp != 0 || afe_sel_grp != 0)
        fail("front-end outputs active while rst_afe_n is low");
      burst_cycles = 0;
      return;
    end
    if (afe_drv_amp == 0) begin
      if (afe_drv_p || afe_drv_n)
        fail("drive toggles outside a burst");
      burst_cycles = 0;
      first_high = -1;
      return;
    end
    if (afe_drv_p == afe_drv_n)
      fail("afe_drv_p and afe_drv_n not complementary in a burst");
    if (afe_drv_p && first_high < 0 && tick_gap == 16 && state_checks) begin
      first_high = burst_cycles;
      expected = (32768 + int'(model.drive_increment()) - 1) / int'(model.drive_increment());
      if (first_high < expected - 1 || first_high > expected + 1)
        fail($sformatf("burst drive rises after %0d cycles, expected %0d (NCO restart)", first_high, expected));
    end
    burst_cycles++;
  endtask

  // The afe reset is asserted asynchronously, so every front-end output reads
  // zero from the first clk_afe half cycle of the reset on. Only the state at
  // power-up is left alone until the first clock edge.
  always @(negedge clk_afe) begin
    if (!tst_mode && !rst_afe_n && afe_cycle > 0
        && {afe_drv_p, afe_drv_n, afe_drv_amp, afe_sel_grp, afe_sel_ref0, afe_sel_ref1, afe_gain} !== '0)
      fail($sformatf("outputs in afe reset: drive %b%b amp 0x%02h groups 0x%04h references %0d %0d gain 0x%010h",
                     afe_drv_p, afe_drv_n, afe_drv_amp, afe_sel_grp, afe_sel_ref0, afe_sel_ref1, afe_gain));
  end

  int     captured_upto = -1;
  longint capture_at [int];
  longint extra_ticks [$];

  // pen changes wait for the next scan start of the model
  bit  next_pen_valid = 0;
  bit  next_pen_present;
  real next_pen_x;
  real next_pen_y;

  task automatic pen_at_next_scan(bit present, real x = -1.0, real y = -1.0);
    next_pen_present = present;
    next_pen_x = (x < 0.0) ? scene.pen_x : x;
    next_pen_y = (y < 0.0) ? scene.pen_y : y;
    next_pen_valid = 1;
  endtask

  function automatic void capture(int u);
    taken[u] = pack_set(scene.capture(afe_sel_grp));
    seen[u] = '{running: afe_sel_grp != 0, group: 4'(group_of(afe_sel_grp) < 0 ? 0 : group_of(afe_sel_grp)),
                drive_amp: afe_drv_amp, ref0: afe_sel_ref0, ref1: afe_sel_ref1, gain: afe_gain};
    model_step(u);
  endfunction

  initial begin : front_end
    int  u;
    bit  deliver;
    bit  extra;
    forever begin
      @(posedge clk_afe);
      afe_cycle++;
      if (tst_mode)
        continue;
      #(DRIVE_DELAY_NS);

      scene.step(afe_drv_p, afe_drv_n, afe_drv_amp, afe_sel_grp);
      check_drive();

      while (extra_ticks.size() > 0 && extra_ticks[0] < afe_cycle)
        void'(extra_ticks.pop_front());
      extra = extra_ticks.size() > 0 && extra_ticks[0] == afe_cycle;
      deliver = extra || (ticks_on && afe_cycle >= next_tick_cycle);

      // every tick is captured before the next one is delivered
      while (captured_upto < tick_count - 1 && (deliver || afe_cycle >= capture_at[captured_upto + 1])) begin
        captured_upto++;
        capture(captured_upto);
      end

      if (deliver) begin
        u = tick_count;
        if (quiet)
          delivered[u] = '0;
        else if (inject_mode != INJECT_NONE)
          delivered[u] = injected_set(u - front_latency);
        else
          delivered[u] = taken.exists(u - front_latency) ? taken[u - front_latency] : '0;
        afe_smp = delivered[u];
        afe_smp_valid = 1;
        tick_time[u] = $realtime - DRIVE_DELAY_NS + afe_period_ns;
        last_tick_cycle = afe_cycle;
        capture_at[u] = afe_cycle + ((tick_gap >= 16) ? 8 : tick_gap / 2);
        tick_count++;
        if (extra)
          void'(extra_ticks.pop_front());
        else
          next_tick_cycle = afe_cycle + tick_gap;
      end else begin
        afe_smp_valid = 0;
        afe_smp = {random.next(), random.next(), random.next(), random.next()};
      end
    end
  end

  // ---------------------------------------------------------------------
  // MCU sink: report and waiting registers of the model
  // ---------------------------------------------------------------------

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;

  int          ready_mode = READY_ALWAYS;
  int          ready_percent = 50;
  int          head_scan;
  int          waiting_scan;
  longint      report_deadline = -1;
  longint      last_issue_cycle = 0;
  int          reports_taken = 0;
  int          reports_valid = 0;
  int          reports_overrun = 0;
  int          reports_dropped = 0;
  int          positions_checked = 0;
  real         position_tolerance = 0.5;
  logic [63:0] taken_reports [$];
  int          taken_scans [$];
  bit          verbose = 0;
  bit          positions_known = 1;

  function automatic void report_issue(logic [63:0] report, int scan_number);
    int placed;
    placed = model.queue_report(report);
    if (verbose)
      $display("%0.1f ns  model issues report 0x%016h of scan %0d%s", $realtime, report, scan_number,
               (placed == REPORT_DROPPED) ? ", dropped" : "");
    case (placed)
      REPORT_DROPPED: reports_dropped++;
      REPORT_TO_REGISTER: head_scan = scan_number;
      default: waiting_scan = scan_number;
    endcase
    if (placed != REPORT_DROPPED)
      report_deadline = dsp_cycle + REPORT_LATENCY_CYCLES;
    last_issue_cycle = dsp_cycle;
  endfunction

  function automatic void drop_reports();
    model.clear_reports();
    report_deadline = -1;
  endfunction

  function automatic void check_position(logic [63:0] report, int scan_number);
    real measured;
    if (!report[63] || !truth_known.exists(scan_number) || !truth_known[scan_number])
      return;
    positions_checked++;
    if (!report[60])
      fail($sformatf("report of scan %0d has no X pen, pen at %0.2f", scan_number, truth_x[scan_number]));
    if (!report[59])
      fail($sformatf("report of scan %0d has no Y pen, pen at %0.2f", scan_number, truth_y[scan_number]));
    measured = real'(report[31:16]) / 256.0;
    if (report[60] && (measured - truth_x[scan_number] > position_tolerance || truth_x[scan_number] - measured > position_tolerance))
      fail($sformatf("X position %0.2f, pen at %0.2f", measured, truth_x[scan_number]));
    measured = real'(report[15:0]) / 256.0;
    if (report[59] && (measured - truth_y[scan_number] > position_tolerance || truth_y[scan_number] - measured > position_tolerance))
      fail($sformatf("Y position %0.2f, pen at %0.2f", measured, truth_y[scan_number]));
  endfunction

  always @(negedge clk_dsp) begin
    if (!rst_dsp_n) begin
      if (rpt_valid === 1'b1)
        fail("rpt_valid high while rst_dsp_n is low");
    end else if (rpt_valid === 1'b1) begin
      if (!model.report_full) begin
        fail($sformatf("report 0x%016h that the model did not issue", rpt_data));
      end else if (rpt_ready) begin
        if (rpt_data !== model.report_register)
          fail($sformatf("report 0x%016h, expected 0x%016h", rpt_data, model.report_register));
        check_position(rpt_data, head_scan);
        if (verbose)
          $display("%0.1f ns  report 0x%016h of scan %0d taken", $realtime, rpt_data, head_scan);
        taken_reports.push_back(rpt_data);
        taken_scans.push_back(head_scan);
        reports_taken++;
        if (rpt_data[63])
          reports_valid++;
        if (rpt_data[62])
          reports_overrun++;
        void'(model.take_report());
        head_scan = waiting_scan;
      end
    end else if (rpt_valid !== 1'b0 && rst_dsp_n) begin
      fail("rpt_valid unknown");
    end
    if (model.report_full && report_deadline >= 0 && dsp_cycle > report_deadline && rpt_valid !== 1'b1) begin
      fail($sformatf("expected report 0x%016h not offered", model.report_register));
      report_deadline = -1;
    end
  end

  always @(posedge clk_dsp) begin
    #(DRIVE_DELAY_NS);
    case (ready_mode)
      READY_RANDOM: rpt_ready = (random.range(0, 99) < ready_percent);
      READY_LOW: rpt_ready = 0;
      default: rpt_ready = 1;
    endcase
  end

  report_held: assert property (@(posedge clk_dsp) disable iff (!rst_dsp_n)
                                rpt_valid && !rpt_ready |=> rpt_valid && $stable(rpt_data))
    else begin
      errors++;
      $error("rpt_data or rpt_valid changed while the report was not taken");
    end

  // ---------------------------------------------------------------------
  // Configuration ring
  // ---------------------------------------------------------------------

  bit  ring_lock = 0;
  bit  table_lock = 0;
  real byte2_time;
  real byte4_time;
  int  ring_edges_out_of_reset = 0;

  // Forwarding monitor. A frame is followed from its first byte, and a
  // frame whose start the node did not see is left to the test that sent it.
  logic       previous_in_frame = 0;
  logic [7:0] previous_in_data = 0;
  bit         previous_active = 0;
  bit         following = 0;
  int         follow_index = 0;

  // In test mode the ring runs on scan_clk and the test follows its frames.
  always @(posedge clk_ring iff !tst_mode) begin
    bit active;
    active = rst_ring_n && ring_edges_out_of_reset >= 2;
    ring_edges_out_of_reset = rst_ring_n ? ring_edges_out_of_reset + 1 : 0;
    if (!active || !cfg_in_frame)
      following = 0;
    else if (!previous_in_frame) begin
      following = 1;
      follow_index = 0;
    end else
      follow_index++;
    previous_active = active;
    previous_in_frame = cfg_in_frame;
    previous_in_data = cfg_in_data;
  end

  always @(negedge clk_ring iff !tst_mode) begin
    if (!rst_ring_n) begin
      if (cfg_out_frame !== 1'b0)
        fail("cfg_out_frame high while rst_ring_n is low");
    end else if (!previous_active) begin
      if (cfg_out_frame !== 1'b0)
        fail("frame forwarded before the ring reset was released");
    end else if (following) begin
      if (cfg_out_frame !== 1'b1)
        fail("frame byte not forwarded one cycle later");
      else if (follow_index == 0 && cfg_out_data !== 8'(previous_in_data - 1))
        fail($sformatf("hop count forwarded as 0x%02h, expected 0x%02h", cfg_out_data, 8'(previous_in_data - 1)));
      else if ((follow_index == 1 || follow_index == 2 || follow_index > 4) && cfg_out_data !== previous_in_data)
        fail($sformatf("frame byte %0d forwarded as 0x%02h, sent 0x%02h", follow_index, cfg_out_data, previous_in_data));
    end else if (!previous_in_frame && cfg_out_frame !== 1'b0) begin
      fail("cfg_out_frame high one cycle after cfg_in_frame was low");
    end
  end

  // One process drives every frame and one serves every table access. The
  // tasks that tests call only hand over a request and wait, to keep the
  // compiled bench small, since each caller gets its own copy of a task.
  bit          frame_pending = 0;
  logic [63:0] frame_bytes;
  logic [63:0] frame_answer;
  int          frame_length;
  real         frame_land_at;
  bit          frame_immediate;
  bit          frame_avoid_ticks;

  initial begin : ring_driver
    forever begin
      wait (frame_pending);
      if (!frame_immediate) begin
        @(posedge clk_ring);
        while ($realtime + 5.0 * RING_PERIOD_NS < frame_land_at
               || (frame_avoid_ticks && !landing_is_safe($realtime + 5.0 * RING_PERIOD_NS)))
          @(posedge clk_ring);
        #(DRIVE_DELAY_NS);
      end
      frame_answer = '0;
      for (int position = 0; position < frame_length; position++) begin
        cfg_in_frame = 1;
        cfg_in_data = frame_bytes[8 * position +: 8];
        @(posedge clk_ring);
        if (position == 2)
          byte2_time = $realtime;
        if (position == 4)
          byte4_time = $realtime;
        #(DRIVE_DELAY_NS);
        frame_answer[8 * position +: 8] = cfg_out_data;
      end
      cfg_in_frame = 0;
      cfg_in_data = 8'(random.next());
      if (verbose)
        $display("%0.1f ns  frame %0d bytes 0x%010h forwarded as 0x%010h", $realtime, frame_length,
                 frame_bytes[39:0], frame_answer[39:0]);
      @(posedge clk_ring);
      #(DRIVE_DELAY_NS);
      frame_pending = 0;
    end
  end

  // Bytes go in order from bits 7:0 up, and the forwarded bytes come back
  // the same way, as sampled one cycle behind each sent byte.
  task automatic ring_frame(input int length, input logic [63:0] bytes, output logic [63:0] answer,
                            input real land_at = 0.0, input bit immediate = 0, input bit avoid_ticks = 0);
    while (ring_lock)
      @(posedge clk_ring);
    ring_lock = 1;
    frame_length = length;
    frame_bytes = bytes;
    frame_land_at = land_at;
    frame_immediate = immediate;
    frame_avoid_ticks = avoid_ticks;
    frame_pending = 1;
    wait (!frame_pending);
    answer = frame_answer;
    ring_lock = 0;
  endtask

  function automatic logic [63:0] frame_of(int hop, int command, int address, int data);
    return {24'b0, 8'(data), 8'(data >> 8), 8'(address), 8'(command), 8'(hop)};
  endfunction

  task automatic ring_write(int address, int data, int hop = 0, int command = 'h80);
    logic [63:0] answer;
    ring_frame(5, frame_of(hop, command, address, data), answer);
    if (answer[39:24] !== frame_of(hop, command, address, data) >> 24)
      fail($sformatf("write frame to 0x%02h forwarded data 0x%02h%02h", address, answer[31:24], answer[39:32]));
  endtask

  task automatic ring_read(int address, output int data, input int hop = 0);
    logic [63:0] answer;
    logic [15:0] filler;
    filler = 16'(random.next());
    ring_frame(5, frame_of(hop, 0, address, filler), answer);
    data = {answer[31:24], answer[39:32]};
    if (hop != 0 && data != filler)
      fail($sformatf("read frame for node %0d had its data replaced", hop));
  endtask

  // Without an afe reset the shadow copy, once written, only turns invalid at
  // a ring reset, and the ring then resends it. So STATUS never shows the
  // shadow invalid with no transfer in progress or pending.
  bit shadow_kept = 0;

  task automatic wait_status(int mask, int value, int limit = 400);
    int data;
    for (int attempt = 0; attempt < limit; attempt++) begin
      ring_read(ADDR_STATUS, data);
      if (shadow_kept && data[1:0] == 2'b00)
        fail($sformatf("STATUS 0x%04h: shadow copy invalid with no settings transfer", data));
      if ((data & mask) == value)
        return;
    end
    fail($sformatf("STATUS never reached 0x%0h under mask 0x%0h", value, mask));
  endtask

  task automatic settings_write(int address, int data);
    pending_t entry;
    ring_write(address, data);
    entry.kind = PENDING_WRITE;
    entry.address = 8'(address);
    entry.data = 16'(data);
    entry.confirmed = 0;
    pending.push_back(entry);
  endtask

  // Transfers are done once STATUS shows busy low with the shadow valid.
  task automatic settings_settle();
    wait_status(3, 2);
    foreach (pending[position])
      pending[position].confirmed = 1;
  endtask

  function automatic real table_bound_ns();
    return 40.0 * period_ns + 2.0 * 3.0 * period_ns + 2.0 * 3.0 * RING_PERIOD_NS + RING_PERIOD_NS;
  endfunction

  // Time of the next tick after a given time, or 0 if ticks are off.
  function automatic real tick_after(real moment);
    real next_time;
    if (!ticks_on || tick_count == 0)
      return 0.0;
    next_time = tick_time[tick_count - 1];
    while (next_time <= moment)
      next_time += real'(tick_gap) * afe_period_ns;
    return next_time;
  endfunction

  function automatic bit landing_is_safe(real landing);
    real next_time;
    if (tick_count > 0 && landing - tick_time[tick_count - 1] < TABLE_SAFE_NS
        && landing - tick_time[tick_count - 1] > -TABLE_SAFE_NS)
      return 0;
    next_time = tick_after(landing - TABLE_SAFE_NS);
    return next_time == 0.0 || next_time - landing > TABLE_SAFE_NS || landing - next_time > TABLE_SAFE_NS;
  endfunction

  // table access request
  bit          table_pending = 0;
  int          table_id_request;
  int          table_address_request;
  real         table_land_request;
  bit          table_check_request;
  logic [63:0] table_word;
  bit          table_error;
  real         table_landing;

  // The model's answer for a noise or baseline word is taken between the
  // two ticks that the landing of TBL_CTRL falls between, and the landing
  // is kept clear of tick arrivals.
  initial begin : table_driver
    logic [63:0] answer;
    int data;
    int request;
    bit done;
    int last_before;
    int first;
    int last;
    bit model_word;
    table_expect_t entry;
    forever begin
      wait (table_pending);
      model_word = table_check_request && (table_id_request == TABLE_NOISE || table_id_request == TABLE_BASELINE);
      if (table_land_request == 0.0)
        table_land_request = $realtime;
      ring_frame(5, frame_of(0, 'h80, ADDR_TBL_CTRL, (table_id_request << 14) | table_address_request), answer,
                 table_land_request, 0, 1);
      table_landing = byte4_time;

      request = next_request++;
      if (model_word) begin
        #(TABLE_SAFE_NS);
        last_before = tick_before(table_landing);
        entry.after_tick = 32'(last_before);
        entry.request = 32'(request);
        entry.table_id = 2'(table_id_request);
        entry.address = 8'(table_address_request);
        table_expects.push_back(entry);
        if (last_before <= model_ticked)
          run_table_expects(model_ticked);
      end

      done = 0;
      for (int attempt = 0; attempt < 100 && !done; attempt++) begin
        ring_read(ADDR_TBL_CTRL, data);
        if (data[13] == 0)
          done = 1;
        else if (byte2_time - table_landing > table_bound_ns())
          fail($sformatf("table %0d access still busy %0.1f ns after TBL_CTRL was written (bound %0.1f ns)",
                         table_id_request, byte2_time - table_landing, table_bound_ns()));
      end
      if (!done)
        fail($sformatf("table %0d access never finished", table_id_request));
      if (data[15:14] != 2'(table_id_request) || data[7:0] != 8'(table_address_request))
        fail($sformatf("TBL_CTRL reads 0x%04h after an access to table %0d address 0x%02h",
                       data, table_id_request, table_address_request));
      table_error = data[12];
      for (int part = 0; part < 4; part++) begin
        ring_read(ADDR_TBL_DATA0 + part, data);
        table_word[16 * part +: 16] = 16'(data);
      end

      if (model_word) begin
        while (!expected_word.exists(request))
          @(posedge clk_ring);
        if (table_error)
          fail($sformatf("table %0d access to 0x%02h ended with error", table_id_request, table_address_request));
        else if (table_word !== expected_word[request])
          fail($sformatf("table %0d word 0x%02h reads 0x%016h, expected 0x%016h",
                         table_id_request, table_address_request, table_word, expected_word[request]));
        expected_word.delete(request);
      end
      if (table_id_request == TABLE_NONE && (table_word !== 64'b0 || table_error))
        fail($sformatf("table 3 reads 0x%016h", table_word));

      // dsp status word against the model, over the ticks that can have
      // been processed when the access reached the dsp side
      if (table_id_request == TABLE_STATUS && table_check_request) begin
        if (table_error)
          fail("status table access ended with error");
        else if (!table_word[50])
          fail("status table shows dsp_ready low");
        first = tick_before(table_landing - 700.0);
        last = tick_before(table_landing + table_bound_ns());
        while (model_ticked < last)
          @(posedge clk_ring);
        if (first >= 0 && last >= 0 && !table_error) begin
          if (counters_known && (table_word[31:0] < model_sets[first] || table_word[31:0] > model_sets[last]))
            fail($sformatf("status table counts %0d sets, model %0d to %0d",
                           table_word[31:0], model_sets[first], model_sets[last]));
          if (table_word[49:48] != model_flags[first] && table_word[49:48] != model_flags[last])
            fail($sformatf("status table baseline flags %02b, model %02b", table_word[49:48], model_flags[last]));
          if (counters_known && table_word[47:32] != model.dropped())
            fail($sformatf("status table counts %0d dropped sets, model %0d", table_word[47:32], model.dropped()));
        end
      end
      table_pending = 0;
    end
  end

  task automatic table_access(int table_id, int address, output logic [63:0] word, output bit error,
                              input real land_at = 0.0, input bit check_model = 1);
    while (table_lock)
      @(posedge clk_ring);
    table_lock = 1;
    table_id_request = table_id;
    table_address_request = address;
    table_land_request = land_at;
    table_check_request = check_model;
    table_pending = 1;
    wait (!table_pending);
    word = table_word;
    error = table_error;
    table_lock = 0;
  endtask

  task automatic read_status_table(output logic [31:0] sets, output logic [15:0] dropped,
                                   output logic [15:0] flags, input bit check_model = 1,
                                   input real land_at = 0.0);
    logic [63:0] word;
    bit error;
    table_access(TABLE_STATUS, 0, word, error, land_at, check_model);
    sets = word[31:0];
    dropped = word[47:32];
    flags = word[63:48];
  endtask

  // last tick that arrived at the pins before a moment
  function automatic int tick_before(real moment);
    for (int u = tick_count - 1; u >= 0; u--)
      if (tick_time[u] < moment)
        return u;
    return -1;
  endfunction

  // ---------------------------------------------------------------------
  // Scenario helpers
  // ---------------------------------------------------------------------

  int burst_len = 4;
  int listen_len = 8;
  int idle_len = 4;
  int mu = 8;
  int freq0 = 'h02AB;
  int freq1 = 'h0300;
  int drive_amp = 'h80;
  int ref_sel = 'h7F3F;
  int gain0 = 'h8888;
  int gain1 = 'h8888;
  int gain2 = 'h0088;

  function automatic int group_length();
    return burst_len + listen_len + idle_len;
  endfunction

  task automatic wait_ticks(int count);
    int target;
    target = tick_count + count;
    while (tick_count < target)
      @(posedge clk_afe);
  endtask

  task automatic wait_model_ticks(int count);
    int target;
    target = model_ticked + count;
    while (model_ticked < target)
      @(posedge clk_afe);
  endtask

  task automatic wait_scans(int count);
    int target;
    target = scan_starts + count;
    while (scan_starts < target)
      @(posedge clk_afe);
  endtask

  // wait until the model's scan end is between two bounds, in ticks
  task automatic wait_scan_position(int low, int high);
    while (!(model.running && int'(model.ticks_to_scan_end()) >= low && int'(model.ticks_to_scan_end()) <= high))
      @(posedge clk_afe);
  endtask

  // The design offers a report some hundred cycles after the model issued
  // it. A test that changes rpt_ready with both registers full waits that
  // out, because a report taken in between would make the overrun moot.
  task automatic wait_issue_settled();
    while (dsp_cycle < last_issue_cycle + 1000)
      @(posedge clk_dsp);
  endtask

  task automatic wait_reports(int count);
    while (reports_taken < count)
      @(posedge clk_dsp);
  endtask

  // the report of one scan, counted from the start of the run
  task automatic wait_report_of_scan(int scan_number, output logic [63:0] report);
    int found;
    found = -1;
    while (found < 0) begin
      for (int position = taken_scans.size() - 1; position >= 0 && found < 0; position--)
        if (taken_scans[position] == scan_number)
          found = position;
      if (found < 0)
        @(posedge clk_dsp);
    end
    report = taken_reports[found];
  endtask

  // the report of the scan that runs now
  task automatic wait_report_of_this_scan(output logic [63:0] report);
    wait_report_of_scan(scan_starts, report);
  endtask

  task automatic release_resets();
    fork
      begin
        repeat (8) @(posedge clk_dsp);
        #(DRIVE_DELAY_NS);
        rst_dsp_n = 1;
      end
      begin
        repeat (8) @(posedge clk_afe);
        #(DRIVE_DELAY_NS);
        rst_afe_n = 1;
      end
      begin
        repeat (8) @(posedge clk_ring);
        #(DRIVE_DELAY_NS);
        rst_ring_n = 1;
      end
    join
  endtask

  task automatic program_settings();
    settings_write(ADDR_BURST_LEN, burst_len);
    settings_write(ADDR_LISTEN_LEN, listen_len);
    settings_write(ADDR_IDLE_LEN, idle_len);
    settings_write(ADDR_AFE_LAT, front_latency);
    settings_write(ADDR_MU, mu);
    settings_write(ADDR_FREQ0, freq0);
    settings_write(ADDR_FREQ1, freq1);
    settings_write(ADDR_DRV_AMP, drive_amp);
    settings_write(ADDR_REF_SEL, ref_sel);
    settings_write(ADDR_GAIN0, gain0);
    settings_write(ADDR_GAIN1, gain1);
    settings_write(ADDR_GAIN2, gain2);
    settings_settle();
  endtask

  // From reset to running scans: the ring resends its reset settings, the
  // dsp side clears its memories, a few stopped sets pass, then CTRL starts.
  task automatic bring_up(int control);
    model = new();
    model.settings_resent();
    reset_output_image();
    output_active = output_shadow;
    release_resets();
    wait_status(7, 6);
    quiet = 1;
    ticks_on = 1;
    next_tick_cycle = afe_cycle + 1;
    wait_ticks(6);
    pause_ticks();
    expect_flags(2'b00);
    resume_ticks();
    program_settings();
    start_scans(control);
  endtask

  task automatic start_scans(int control);
    quiet_until_start = quiet;
    settings_write(ADDR_CTRL, control);
    settings_settle();
    wait_scans(1);
  endtask

  // settings write away from a scan end, so that the untimed model and the
  // design load it at the same scan start
  task automatic settings_change(int address, int data);
    wait_scan_position(12, 100000);
    settings_write(address, data);
    settings_settle();
  endtask

  // calibration scan without pen at one frequency, then normal scans
  task automatic calibrate(int frequency, int next_control);
    bit  present;
    real x;
    real y;
    present = scene.pen_present;
    x = scene.pen_x;
    y = scene.pen_y;
    settings_change(ADDR_CTRL, 1 | 2 | (frequency << 2));
    pen_at_next_scan(0);
    wait_scans(1);
    settings_change(ADDR_CTRL, next_control);
    pen_at_next_scan(present, x, y);
    wait_scans(1);
  endtask

  // Ticks every 3 clk_afe cycles from index 4 of group 6 fill the FIFO, so
  // the scan is incomplete. The data must be zero with flushed histories, so
  // which sets are lost matters only to the counters and to completeness,
  // and the model loses one.
  task automatic overflow_fifo();
    while (!(model.running && model.cur_group() == 6 && model.cur_index() == 4))
      @(posedge clk_afe);
    counters_known = 0;
    fate[tick_count + 6] = FATE_DISCARDED;
    tick_gap = 3;
    next_tick_cycle = afe_cycle + 1;
    wait_ticks(11);
    tick_gap = 16;
    next_tick_cycle = afe_cycle + 16;
  endtask

  task automatic expect_flags(logic [1:0] flags_expected);
    logic [31:0] sets;
    logic [15:0] dropped;
    logic [15:0] flags;
    read_status_table(sets, dropped, flags);
    if (flags[1:0] != flags_expected)
      fail($sformatf("baseline flags %02b, expected %02b", flags[1:0], flags_expected));
  endtask

  function automatic void summary();
    $display("%0.1f ns  %0d ticks, %0d scans, %0d reports taken (%0d valid, %0d overrun), %0d dropped, %0d positions checked",
             $realtime, tick_count, scan_starts, reports_taken, reports_valid, reports_overrun, reports_dropped,
             positions_checked);
  endfunction

  // ---------------------------------------------------------------------
  // No-pen reports
  // ---------------------------------------------------------------------

  // pens written into a scan
  localparam int PEN_NONE = 0;
  localparam int PEN_X = 1;
  localparam int PEN_Y = 2;
  localparam int PEN_BOTH = 3;

  // Bits 63 to 59 (valid, overrun, calibrate, pen_x, pen_y) of the one
  // report that a scan must send, or no report at all.
  localparam int SENDS_NOTHING = -1;
  localparam int SENDS_NO_PEN = 'b10000;
  localparam int SENDS_PEN_X = 'b10010;
  localparam int SENDS_PEN_Y = 'b10001;
  localparam int SENDS_PEN_BOTH = 'b10011;
  localparam int SENDS_CALIBRATE = 'b00100;
  localparam int SENDS_INCOMPLETE = 'b00000;
  localparam int WITH_OVERRUN = 'b01000;

  int expected_sends [int];
  bit injected_calibration = 0;

  // Sets the pens of the next scan, and CTRL.calibrate at frequency 0 where
  // it changes, in the middle of the current scan. Returns at the start of
  // the next scan with its number.
  task automatic injected_scan(int pens, bit calibration, output int number);
    wait_scan_position(20, 100000);
    pattern_id++;
    inject_x = 21 * 256 + 90;
    inject_y = 44 * 256 + 170;
    inject_flat_x = pens[0] ? 0 : 3;
    inject_flat_y = pens[1] ? 0 : 3;
    if (calibration != injected_calibration) begin
      settings_write(ADDR_CTRL, calibration ? 1 | 2 : 1);
      settings_settle();
      injected_calibration = calibration;
    end
    wait_scans(1);
    number = scan_starts;
  endtask

  task automatic expect_scan(int pens, bit calibration, int sends);
    int number;
    injected_scan(pens, calibration, number);
    expected_sends[number] = sends;
  endtask

  // Written pens on zero baselines, so that an axis without a pen has every
  // amplitude at zero. The calibration scan sees only zero samples, because
  // the references are zero from the switch on and the histories are
  // flushed well before its first listen window.
  task automatic start_injected_pens();
    inject_mode = INJECT_PEN;
    positions_known = 0;
    truth_known[scan_starts] = 0;
    expect_scan(PEN_NONE, 1, SENDS_CALIBRATE);
  endtask

  // rpt_ready changes only while no report is on its way through the design,
  // so that the model places every report as the design does
  task automatic hold_reports();
    wait_issue_settled();
    ready_mode = READY_LOW;
  endtask

  task automatic release_reports();
    wait_issue_settled();
    ready_mode = READY_ALWAYS;
  endtask

  // dsp reset in the middle of the scan that runs now
  task automatic reset_in_scan();
    wait_scan_position(50, 90);
    dsp_edge();
    scheduled.push_back('{tick: 32'(tick_before($realtime) + 1), kind: 8'(EVENT_RESET_DSP)});
    pulse_reset_dsp();
  endtask

  // Once the last expected scan has ended and its report had time to leave
  // the design, every expected scan must have sent exactly its report.
  task automatic check_sends();
    int last;
    void'(expected_sends.last(last));
    while (scan_starts <= last)
      @(posedge clk_afe);
    while (dsp_cycle < last_issue_cycle + 2000)
      @(posedge clk_dsp);

    foreach (expected_sends[number]) begin
      int count;
      logic [63:0] report;
      count = 0;
      report = '0;
      foreach (taken_scans[position])
        if (taken_scans[position] == number) begin
          count++;
          report = taken_reports[position];
        end
      if (expected_sends[number] == SENDS_NOTHING) begin
        if (count != 0)
          fail($sformatf("scan %0d sent %0d reports (last 0x%016h), expected none", number, count, report));
      end else if (count != 1) begin
        fail($sformatf("scan %0d sent %0d reports, expected one with bits 63:59 %05b", number, count,
                       5'(expected_sends[number])));
      end else if (report[63:59] != 5'(expected_sends[number])) begin
        fail($sformatf("scan %0d sent report 0x%016h, expected bits 63:59 %05b", number, report,
                       5'(expected_sends[number])));
      end
    end
    expected_sends.delete();
  endtask

  // ---------------------------------------------------------------------
  // Tests
  // ---------------------------------------------------------------------

  task automatic test_workload();
    logic [31:0] sets_first;
    logic [31:0] sets_last;
    logic [15:0] dropped;
    logic [15:0] flags;
    longint cycle_first;
    longint cycle_last;
    real set_cycles;
    real landing;

    bring_up(1 | 2);
    scene.pen_x = 4.3;
    scene.pen_y = 58.6;
    calibrate(0, 1);
    pen_at_next_scan(1, 4.3, 58.6);
    wait_scans(1);

    landing = tick_after($realtime + 400.0) + 24.0 * period_ns;
    read_status_table(sets_first, dropped, flags, 1, landing);
    cycle_first = longint'(byte4_time / period_ns);
    for (int step = 1; step < 7; step++) begin
      pen_at_next_scan(1, 4.3 + 9.1 * real'(step), 58.6 - 8.9 * real'(step));
      wait_scans(1);
    end
    landing = tick_after($realtime + 400.0) + 24.0 * period_ns;
    read_status_table(sets_last, dropped, flags, 1, landing);
    cycle_last = longint'(byte4_time / period_ns);

    if (dropped != 0)
      fail($sformatf("%0d sets dropped at the full set rate", dropped));
    set_cycles = real'(cycle_last - cycle_first) / real'(sets_last - sets_first);
    $display("%0.1f ns  %0d sets in %0d clk_dsp cycles", $realtime, sets_last - sets_first, cycle_last - cycle_first);
    $display("FIGURE set_cycles %0.1f", set_cycles);
    if (set_cycles > 48.05)
      fail($sformatf("%0.2f clk_dsp cycles per set", set_cycles));
    wait_reports(reports_taken + 1);
    if (reports_valid < 5)
      fail($sformatf("only %0d valid reports", reports_valid));
  endtask

  task automatic test_calibrate();
    logic [31:0] sets;
    logic [15:0] dropped;
    logic [15:0] flags;
    logic [15:0] dropped_before;
    int          first;
    int          pen_amplitude;
    logic [63:0] word;
    logic [63:0] report;
    bit          error;

    burst_len = 12;
    listen_len = 6;
    idle_len = 2;
    bring_up(1);
    pen_at_next_scan(1, 20.4, 41.7);

    // before calibration every report is invalid
    wait_scans(2);
    wait_reports(1);
    expect_flags(2'b00);
    foreach (taken_reports[position])
      if (taken_reports[position][63])
        fail("valid report before any calibration");

    calibrate(0, 1 | 4);
    expect_flags(2'b01);
    calibrate(1, 1);
    expect_flags(2'b11);
    first = reports_taken;
    wait_scans(2);
    settings_change(ADDR_CTRL, 1 | 4);
    wait_scans(2);
    wait_reports(first + 3);
    pen_amplitude = 0;
    for (int position = first; position < reports_taken; position++) begin
      if (!taken_reports[position][63])
        fail($sformatf("report 0x%016h after calibration at both frequencies is invalid", taken_reports[position]));
      if (int'(taken_reports[position][55:44]) > pen_amplitude)
        pen_amplitude = int'(taken_reports[position][55:44]);
    end

    // baseline words against the model
    for (int address = 0; address < 256; address += 9)
      table_access(TABLE_BASELINE, address, word, error);

    // calibration at frequency 1 with sets dropped in the burst of group 6
    read_status_table(sets, dropped_before, flags);
    settings_change(ADDR_CTRL, 1 | 2 | 4);
    pen_at_next_scan(0);
    wait_scans(1);
    settings_change(ADDR_CTRL, 1 | 4);
    while (!(model.running && model.cur_group() == 5 && model.cur_window() == IN_LISTEN))
      @(posedge clk_afe);
    quiet = 1;
    overflow_fifo();
    while (!(model.running && model.cur_group() == 7))
      @(posedge clk_afe);
    wait_ticks(2);
    quiet = 0;
    wait_scans(1);
    read_status_table(sets, dropped, flags, 0);
    if (dropped == dropped_before)
      fail("FIFO overflow dropped no set");
    if (flags[1:0] != 2'b01)
      fail($sformatf("baseline flags %02b after a calibration scan with dropped sets, expected 01", flags[1:0]));
    $display("%0.1f ns  %0d sets dropped by the overflow", $realtime, dropped - dropped_before);

    // frequency 1 reports stay invalid, a pen-free scan at frequency 0 is near zero
    first = reports_taken;
    wait_scans(2);
    for (int position = first; position < reports_taken; position++)
      if (taken_reports[position][63])
        fail("valid report at frequency 1 after an incomplete calibration");
    calibrate(0, 1);
    wait_report_of_this_scan(report);
    $display("%0.1f ns  pen amplitude field %0d, pen-free fields %0d %0d", $realtime, pen_amplitude,
             report[55:44], report[43:32]);
    if (!report[63] || report[58])
      fail($sformatf("pen-free report 0x%016h is not a valid frequency 0 report", report));
    else if (int'(report[55:44]) * 10 > pen_amplitude || int'(report[43:32]) * 10 > pen_amplitude)
      fail($sformatf("pen-free amplitudes %0d and %0d after calibration, pen %0d", report[55:44],
                     report[43:32], pen_amplitude));
  endtask

  task automatic test_report();
    int count;
    int first;
    int pens;
    int held;
    burst_len = 2;
    listen_len = 4;
    idle_len = 2;
    bring_up(1 | 2);
    scene.pen_x = 33.2;
    scene.pen_y = 12.9;
    calibrate(0, 1);
    pen_at_next_scan(1, 33.2, 12.9);

    // random readiness
    ready_mode = READY_RANDOM;
    ready_percent = 20;
    wait_scans(3);
    ready_percent = 70;
    wait_scans(2);

    // held while not taken, then replaced with overrun
    wait_scan_position(40, 100000);
    ready_mode = READY_LOW;
    count = reports_taken;
    wait_scans(4);
    wait_issue_settled();
    if (reports_taken != count)
      fail("report taken with rpt_ready low");
    if (!model.report_full || !model.waiting_full)
      fail("two reports not waiting after four scan ends");
    ready_mode = READY_RANDOM;
    ready_percent = 5;
    wait_reports(count + 2);
    if (!taken_reports[count + 1][62])
      fail("replacement report without overrun");
    if (taken_reports[count][62])
      fail("first held report carries overrun");
    ready_mode = READY_ALWAYS;
    wait_scans(2);
    if (reports_overrun != 1)
      fail($sformatf("%0d overrun reports, expected 1", reports_overrun));

    start_injected_pens();
    expect_scan(PEN_NONE, 0, SENDS_NO_PEN);

    // An invalid report replaces a waiting no-pen report, and its overrun
    // clears quiet, so the next no-pen report is sent again.
    expect_scan(PEN_BOTH, 0, SENDS_PEN_BOTH);
    hold_reports();
    expect_scan(PEN_NONE, 0, SENDS_NOTHING);
    expect_scan(PEN_NONE, 1, SENDS_CALIBRATE | WITH_OVERRUN);
    expect_scan(PEN_NONE, 0, SENDS_NO_PEN);
    release_reports();
    expect_scan(PEN_NONE, 0, SENDS_NOTHING);

    // a no-pen report dropped with both registers full replaces nothing
    expect_scan(PEN_BOTH, 0, SENDS_PEN_BOTH);
    hold_reports();
    expect_scan(PEN_NONE, 0, SENDS_NO_PEN);
    expect_scan(PEN_NONE, 0, SENDS_NOTHING);
    expect_scan(PEN_NONE, 0, SENDS_NOTHING);
    release_reports();

    // a no-pen report that overruns sets quiet
    expect_scan(PEN_X, 0, SENDS_PEN_X);
    hold_reports();
    expect_scan(PEN_Y, 0, SENDS_NOTHING);
    expect_scan(PEN_NONE, 0, SENDS_NO_PEN | WITH_OVERRUN);
    expect_scan(PEN_NONE, 0, SENDS_NOTHING);
    release_reports();
    expect_scan(PEN_Y, 0, SENDS_PEN_Y);
    check_sends();

    // Random pens, calibration scans and stretches of rpt_ready low,
    // against the model. No-pen scans come in runs, as they do in use.
    count = reports_overrun;
    first = reports_dropped;
    pens = PEN_NONE;
    held = 0;
    for (int trial = 0; trial < 16; trial++) begin
      int number;
      if (random.range(0, 1) == 0)
        pens = random.range(PEN_NONE, PEN_BOTH);
      injected_scan(pens, random.range(0, 5) == 0, number);
      wait_issue_settled();
      if (held > 0) begin
        held--;
        if (held == 0) begin
          ready_mode = READY_RANDOM;
          ready_percent = random.range(5, 95);
        end
      end else if (random.range(0, 1) == 0) begin
        ready_mode = READY_LOW;
        held = random.range(2, 5);
      end
    end
    wait_scans(1);
    release_reports();
    repeat (10) @(posedge clk_dsp);
    if (model.report_full)
      fail($sformatf("report 0x%016h never offered after the random scans", model.report_register));
    $display("%0.1f ns  random scans: %0d reports dropped, %0d overrun", $realtime, reports_dropped - first,
             reports_overrun - count);
  endtask

  task automatic test_latency2();
    logic [63:0] word;
    bit error;

    front_latency = 2;
    mu = 7;
    burst_len = 6;
    idle_len = 2;
    bring_up(1 | 2);
    scene.pen_x = 45.6;
    scene.pen_y = 20.2;
    calibrate(0, 1);
    pen_at_next_scan(1, 45.6, 20.2);
    wait_scans(3);
    wait_reports(reports_taken + 1);
    if (reports_valid < 2)
      fail("too few valid reports at latency 2");

    // AFE_LAT 2 to 0 at a scan start skips the tags of the two idle sets of
    // group 15, so the next scan's first set follows the last listen set
    // while its amplitudes are still being written. The front end keeps its
    // latency, which leaves the positions to the model comparison.
    positions_known = 0;
    settings_change(ADDR_AFE_LAT, 0);
    wait_scans(2);

    // A short LMS step shows every rounding of the update in the taps and
    // so in the baselines of a calibration scan.
    settings_change(ADDR_MU, 3);
    calibrate(1, 1);
    for (int coil = 5; coil < 128; coil += 8)
      table_access(TABLE_BASELINE, 128 + coil, word, error);
  endtask

  // Pen patterns written straight into the listen windows: both ends of
  // each axis, a flat top of two coils and an axis without signal.
  task automatic test_edges();
    int cases_x [6] = '{0, 63 * 256, 20 * 256, 31 * 256 + 77, 0, 5 * 256 + 200};
    int cases_y [6] = '{63 * 256, 0, 0, 47 * 256 + 140, 63 * 256, 60 * 256};
    int flat_x [6] = '{0, 0, 1, 0, 0, 0};
    int flat_y [6] = '{0, 0, 2, 0, 0, 1};
    logic [63:0] report;
    real expected;
    real measured;

    burst_len = 2;
    listen_len = 6;
    idle_len = 2;
    scene.noise_level = 0.0;
    scene.white_level = 0.0;
    inject_mode = INJECT_PEN;
    inject_flat_x = 3;
    inject_flat_y = 3;
    bring_up(1 | 2);
    settings_change(ADDR_CTRL, 1);
    wait_scans(1);

    for (int position = 0; position < 6; position++) begin
      wait_scan_position(20, 100000);
      pattern_id++;
      inject_x = cases_x[position];
      inject_y = cases_y[position];
      inject_flat_x = flat_x[position];
      inject_flat_y = flat_y[position];
      wait_scans(1);
      wait_report_of_this_scan(report);
      if (!report[63]) begin
        fail($sformatf("edge case %0d report invalid", position));
        continue;
      end
      for (int axis = 0; axis < 2; axis++) begin
        int flat;
        bit pen;
        flat = (axis == 0) ? flat_x[position] : flat_y[position];
        pen = (axis == 0) ? report[60] : report[59];
        measured = real'((axis == 0) ? report[31:16] : report[15:0]) / 256.0;
        expected = real'((axis == 0) ? cases_x[position] : cases_y[position]) / 256.0;
        if (flat == 2) begin
          if (pen || measured != 0.0)
            fail($sformatf("edge case %0d axis %0d: axis without signal reports a pen", position, axis));
          continue;
        end
        if (flat == 1)
          expected += 0.5;
        if (!pen)
          fail($sformatf("edge case %0d axis %0d: no pen", position, axis));
        else if (measured - expected > position_tolerance || expected - measured > position_tolerance)
          fail($sformatf("edge case %0d axis %0d: position %0.3f, pen at %0.3f", position, axis, measured, expected));
        $display("%0.1f ns  edge case %0d axis %0d: position %0.3f, pen at %0.3f", $realtime, position, axis,
                 measured, expected);
      end
    end

    // The first no-pen report after a pen is sent and later ones are
    // dropped, also after a pen on one axis alone.
    expect_scan(PEN_NONE, 0, SENDS_NO_PEN);
    expect_scan(PEN_NONE, 0, SENDS_NOTHING);
    expect_scan(PEN_NONE, 0, SENDS_NOTHING);
    expect_scan(PEN_X, 0, SENDS_PEN_X);
    expect_scan(PEN_NONE, 0, SENDS_NO_PEN);
    expect_scan(PEN_NONE, 0, SENDS_NOTHING);
    expect_scan(PEN_Y, 0, SENDS_PEN_Y);
    expect_scan(PEN_NONE, 0, SENDS_NO_PEN);
    expect_scan(PEN_NONE, 0, SENDS_NOTHING);

    // calibration scans leave quiet as it is, set and then clear
    expect_scan(PEN_NONE, 1, SENDS_CALIBRATE);
    expect_scan(PEN_NONE, 0, SENDS_NOTHING);
    expect_scan(PEN_BOTH, 0, SENDS_PEN_BOTH);
    expect_scan(PEN_NONE, 1, SENDS_CALIBRATE);
    expect_scan(PEN_NONE, 0, SENDS_NO_PEN);

    // so do incomplete scans
    expect_scan(PEN_NONE, 0, SENDS_INCOMPLETE);
    overflow_fifo();
    expect_scan(PEN_NONE, 0, SENDS_NOTHING);
    expect_scan(PEN_X, 0, SENDS_PEN_X);
    expect_scan(PEN_NONE, 0, SENDS_INCOMPLETE);
    overflow_fifo();
    expect_scan(PEN_NONE, 0, SENDS_NO_PEN);
    check_sends();
  endtask

  task automatic test_noise();
    logic [63:0] word;
    logic [63:0] answer;
    bit error;
    int saturated;
    int address;

    burst_len = 1;
    listen_len = 1;
    idle_len = 20;
    scene.noise_level = 0.0;
    inject_mode = INJECT_NOISE;
    bring_up(1);
    wait_scans(9);

    saturated = 0;
    for (int coil = 0; coil < 128; coil++) begin
      if (coil % 16 != 5 && coil % 16 != 9 && coil % 31 != 0)
        continue;
      for (int half = 0; half < 2; half++) begin
        table_access(TABLE_NOISE, 2 * coil + half, word, error);
        for (int bin = 0; bin < 4; bin++)
          if (word[16 * bin +: 16] == 16'hFFFF)
            saturated++;
      end
    end
    if (saturated == 0)
      fail("no noise bin saturated");
    $display("%0.1f ns  %0d saturated noise bins", $realtime, saturated);

    // a read clears the word
    for (int coil = 5; coil < 128; coil += 16)
      for (int half = 0; half < 2; half++)
        table_access(TABLE_NOISE, 2 * coil + half, word, error);

    // A ring reset abandons a read that waits behind a window-end update.
    // TBL_CTRL goes back to address 0 under the running access, and word 0
    // must keep its bins.
    while (model.noise_word(0) == 64'b0)
      wait_scans(1);
    while (!(model.running && model.cur_group() != 0 && model.cur_window() == IN_IDLE
             && int'(model.cur_index()) == group_length() - 1))
      @(posedge clk_afe);
    address = 2 * (8 * model.cur_group() + 1) + (model.scan_count % 8) / 4;
    ring_frame(5, frame_of(0, 'h80, ADDR_TBL_CTRL, (TABLE_NOISE << 14) | address), answer,
               tick_after($realtime) + 120.0);

    // tbl_req rises two ring cycles after byte 4, and the read then waits
    // for the update of the window end
    #(byte4_time + 2.0 * RING_PERIOD_NS + 30.0 - $realtime);
    scheduled.push_back('{tick: 32'(tick_count), kind: 8'(EVENT_RESET_RING)});
    pulse_reset_ring();
    table_access(TABLE_NOISE, 0, word, error);
  endtask

  task automatic test_ring();
    int data;
    int reset_values [21] = '{'h5E4D, 'h0000, 'h02AB, 'h0300, 'h0010, 'h0020, 'h0010, 'h0001, 'h0080,
                              'h7F3F, 'h8888, 'h8888, 'h0088, 'h0008, 'h0006, 'h0000, 'h0000, 'h0000,
                              'h0000, 'h0000, 'h0000};
    int masks [21] = '{0, 'h0007, 'hFFFF, 'hFFFF, 'h00FF, 'h00FF, 'h00FF, 'h0003, 'h00FF, 'h7F7F,
                       'hFFFF, 'hFFFF, 'h00FF, 'h000F, 0, 0, 0, 0, 0, 0, 0};
    int unknown [6] = '{'h0F, 'h15, 'h1F, 'h40, 'h80, 'hFF};
    logic [63:0] bytes;
    logic [63:0] answer;
    logic [63:0] word;
    bit error;
    logic [31:0] sets;
    logic [15:0] dropped;
    logic [15:0] flags;
    int value;

    model.settings_resent();
    release_resets();
    wait_status(7, 6);

    // reset values and unknown addresses
    for (int address = 0; address <= 'h14; address++) begin
      ring_read(address, data);
      if (data != reset_values[address])
        fail($sformatf("register 0x%02h resets to 0x%04h, expected 0x%04h", address, data, reset_values[address]));
    end
    foreach (unknown[position]) begin
      ring_write(unknown[position], 'hFFFF);
      ring_read(unknown[position], data);
      if (data != 0)
        fail($sformatf("unknown address 0x%02h reads 0x%04h", unknown[position], data));
    end

    // read back with run kept low, then reset values again
    for (int address = 1; address <= 'h0D; address++) begin
      value = random.next() & 'hFFFF;
      if (address == ADDR_CTRL)
        value &= 'hFFFE;
      settings_write(address, value);
      ring_read(address, data);
      if (data != (value & masks[address]))
        fail($sformatf("register 0x%02h reads 0x%04h after writing 0x%04h", address, data, value));
    end
    for (int address = 1; address <= 'h0D; address++)
      settings_write(address, reset_values[address]);
    settings_settle();
    ring_write(ADDR_ID, 'h1234);
    ring_write(ADDR_STATUS, 'hFFFF);
    ring_write(ADDR_TBL_DATA0, 'hFFFF);
    ring_read(ADDR_STATUS, data);
    if ((data & 'hFFF8) != 0)
      fail($sformatf("STATUS reads 0x%04h", data));
    ring_read(ADDR_TBL_DATA0, data);
    if (data != 0)
      fail("TBL_DATA0 took a write");
    ring_read(ADDR_ID, data);
    if (data != 'h5E4D)
      fail("ID took a write");

    // commands other than read and write, and frames for other nodes
    ring_write(ADDR_DRV_AMP, 'h0033, 0, 'h81);
    ring_write(ADDR_DRV_AMP, 'h0034, 0, 'h01);
    ring_write(ADDR_DRV_AMP, 'h0035, 1);
    ring_write(ADDR_DRV_AMP, 'h0036, 'h80);
    ring_write(ADDR_DRV_AMP, 'h0037, 'hFF);
    ring_read(ADDR_DRV_AMP, data, 3);
    ring_read(ADDR_DRV_AMP, data, 'hFF);
    ring_read(ADDR_DRV_AMP, data);
    if (data != 'h0080)
      fail($sformatf("DRV_AMP 0x%04h after frames that are not writes to this node", data));

    // frames of other lengths: short writes are not taken, long reads of an
    // unknown address are forwarded byte for byte
    for (int length = 1; length <= 8; length++) begin
      if (length == 5)
        continue;
      bytes = {random.next(), random.next()};
      bytes[23:0] = (length > 5) ? 24'h3C_00_00 : {8'(ADDR_DRV_AMP), 16'h80_00};
      ring_frame(length, bytes, answer);
    end
    ring_read(ADDR_DRV_AMP, data);
    if (data != 'h0080)
      fail($sformatf("DRV_AMP 0x%04h after frames of other lengths", data));

    // running scanner
    quiet = 1;
    ticks_on = 1;
    next_tick_cycle = afe_cycle + 1;
    wait_ticks(4);
    burst_len = 4;
    listen_len = 6;
    idle_len = 6;
    program_settings();
    start_scans(1 | 2);
    pen_at_next_scan(1, 12.3, 50.8);

    // baseline reads against calibration writes
    for (int trial = 0; trial < 10; trial++) begin
      real offsets [5] = '{-200.0, 150.0, 300.0, 450.0, 650.0};
      int coil;
      while (!(model.running && model.cur_window() == IN_LISTEN
               && int'(model.cur_index()) == burst_len + listen_len - 1))
        @(posedge clk_afe);
      coil = 8 * model.cur_group() + trial % 8;
      table_access(TABLE_BASELINE, 128 * model.active.freq_sel + coil, word, error,
                   tick_after($realtime) + offsets[trial % 5]);
    end
    settings_change(ADDR_CTRL, 1);
    wait_scans(1);
    expect_flags(2'b01);

    // noise reads against idle window ends
    wait_scans(1);
    for (int trial = 0; trial < 12; trial++) begin
      real offsets [6] = '{-200.0, -130.0, 150.0, 280.0, 420.0, 700.0};
      int coil;
      int bin;
      while (!(model.running && model.cur_window() == IN_IDLE && int'(model.cur_index()) == group_length() - 1))
        @(posedge clk_afe);
      coil = 8 * model.cur_group() + trial % 8;
      bin = model.scan_count % 8;
      table_access(TABLE_NOISE, 2 * coil + bin / 4, word, error, tick_after($realtime) + offsets[trial % 6]);
    end

    // noise reads during a burst, within the access bound
    for (int trial = 0; trial < 4; trial++) begin
      while (!(model.running && model.cur_window() == IN_BURST && model.cur_index() == 1))
        @(posedge clk_afe);
      table_access(TABLE_NOISE, random.range(0, 255), word, error);
    end

    // dsp status table, table 3 and a TBL_CTRL write while busy
    read_status_table(sets, dropped, flags);
    table_access(TABLE_NONE, 17, word, error, 0.0, 0);
    ring_frame(5, frame_of(0, 'h80, ADDR_TBL_CTRL, (TABLE_BASELINE << 14) | 5), answer);
    ring_frame(5, frame_of(0, 'h80, ADDR_TBL_CTRL, (TABLE_BASELINE << 14) | 6), answer);
    for (int attempt = 0; attempt < 50; attempt++) begin
      ring_read(ADDR_TBL_CTRL, data);
      if (!data[13])
        break;
    end
    if (data[13] || (data[7:0] != 8'h05 && data[7:0] != 8'h06))
      fail($sformatf("TBL_CTRL reads 0x%04h after two quick writes", data));
    begin
      int address;
      int low;
      int high;
      address = data[7:0];
      ring_read(ADDR_TBL_DATA0, low);
      ring_read(ADDR_TBL_DATA0 + 1, high);
      if ({16'(high), 16'(low)} != model.baseline_word(address))
        fail($sformatf("baseline word 0x%02h reads 0x%04h%04h after two quick accesses", address, high, low));
    end

    // settings at random points, seen from the next scan on
    for (int trial = 0; trial < 10; trial++) begin
      int address;
      int choices [6] = '{ADDR_MU, ADDR_DRV_AMP, ADDR_FREQ0, ADDR_GAIN1, ADDR_REF_SEL, ADDR_LISTEN_LEN};
      address = choices[trial % 6];
      case (address)
        ADDR_MU: value = random.range(5, 10);
        ADDR_DRV_AMP: value = random.range(16, 255);
        ADDR_FREQ0: value = random.range('h0260, 'h0320);
        ADDR_LISTEN_LEN: value = random.range(4, 8);
        ADDR_REF_SEL: value = random.range(0, 127) | (random.range(0, 127) << 8);
        default: value = random.next() & 'hFFFF;
      endcase
      wait_model_ticks(random.range(1, 200));
      if (address == ADDR_LISTEN_LEN)
        listen_len = value;
      settings_change(address, value);
    end
    wait_scans(2);
    wait_reports(reports_taken + 1);
  endtask

  // ---------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------

  // Each pulse starts where the caller stands, shortly after an edge of its
  // own clock, and covers exactly four rising edges.
  task automatic pulse_reset_dsp();
    rst_dsp_n = 0;
    drop_reports();
    repeat (4) @(posedge clk_dsp);
    #(DRIVE_DELAY_NS);
    rst_dsp_n = 1;
  endtask

  task automatic pulse_reset_afe();
    rst_afe_n = 0;
    repeat (4) @(posedge clk_afe);
    #(DRIVE_DELAY_NS);
    rst_afe_n = 1;
  endtask

  task automatic pulse_reset_ring();
    rst_ring_n = 0;
    repeat (4) @(posedge clk_ring);
    #(DRIVE_DELAY_NS);
    rst_ring_n = 1;
  endtask

  task automatic dsp_edge();
    @(posedge clk_dsp);
    #(DRIVE_DELAY_NS);
  endtask

  task automatic afe_edge();
    @(posedge clk_afe);
    #(DRIVE_DELAY_NS + 0.5);
  endtask


  task automatic pause_ticks();
    ticks_on = 0;
    repeat (250) @(posedge clk_dsp);
  endtask

  task automatic resume_ticks();
    next_tick_cycle = afe_cycle + 1;
    ticks_on = 1;
  endtask

  task automatic test_reset_dsp();
    logic [31:0] sets;
    logic [15:0] dropped;
    logic [15:0] flags;
    logic [63:0] word;
    logic [63:0] report;
    bit  error;
    real asserted;
    int  last_before;
    int  arrived;
    int  offset;
    int  first_tick;

    burst_len = 2;
    listen_len = 4;
    idle_len = 2;
    mu = 7;
    bring_up(1 | 2);
    scene.pen_x = 40.3;
    scene.pen_y = 22.6;
    calibrate(0, 1);
    pen_at_next_scan(1, 40.3, 22.6);
    wait_scans(1);

    // Zero sets with flushed histories surround each reset, so the sets
    // that the reset loses change nothing but the counters.
    counters_known = 0;
    for (int trial = 0; trial < 16; trial++) begin
      if (verbose)
        $display("%0.1f ns  reset %0d, %0d ticks, %0d scans", $realtime, trial, tick_count, scan_starts);
      wait_scan_position(50, 100000);
      quiet = 1;
      wait_ticks(9);
      do
        afe_edge();
      while (tick_count % 8 != trial % 8 || afe_cycle != last_tick_cycle);

      // a different clk_dsp cycle of the set's way through the FIFO each time
      offset = (trial * 7) % 48;
      last_before = tick_count - 1;
      dsp_edge();
      while ($realtime < tick_time[last_before] + real'(offset) * period_ns)
        dsp_edge();
      asserted = $realtime;
      last_before = tick_before(asserted);
      scheduled.push_back('{tick: 32'(last_before + 1), kind: 8'(EVENT_RESET_DSP)});
      if (trial % 4 == 2)
        fork
          table_access(TABLE_STATUS, 0, word, error, 0.0, 0);
        join_none
      pulse_reset_dsp();

      // first cycle after the release: the report port is idle and ready
      if (rpt_valid !== 1'b0)
        fail($sformatf("dsp reset %0d: rpt_valid in the first cycle after the release", trial));

      // The error bit of TBL_CTRL belongs to the last access. It stays clear
      // in the memory clear after a good access, is set by an access in the
      // clear, and stays set once the dsp side is ready again.
      if (trial % 4 == 3) begin
        int data;
        ring_read(ADDR_TBL_CTRL, data);
        if (data[12])
          fail($sformatf("dsp reset %0d: TBL_CTRL 0x%04h shows an error before any access failed", trial, data));
        table_access(TABLE_STATUS, 0, word, error, 0.0, 0);
        if (!error || word !== 64'b0)
          fail($sformatf("dsp reset %0d: access in the memory clear ended with error %0d and word 0x%016h",
                         trial, error, word));
        wait_status(4, 4);
        ring_read(ADDR_TBL_CTRL, data);
        if (!data[12])
          fail($sformatf("dsp reset %0d: TBL_CTRL 0x%04h lost the error of the last access", trial, data));
      end

      wait_ticks(12);
      while (table_lock)
        @(posedge clk_ring);
      arrived = tick_count - tick_before(asserted) - 1;
      pause_ticks();
      read_status_table(sets, dropped, flags, 0);
      resume_ticks();
      if (int'(sets) + int'(dropped) > arrived || int'(sets) + int'(dropped) < arrived - 1)
        fail($sformatf("dsp reset %0d: %0d sets processed and %0d dropped of %0d that arrived after the reset",
                       trial, sets, dropped, arrived));
      if (dropped == 0)
        fail($sformatf("dsp reset %0d: no set dropped during the memory clear", trial));
      if (flags[1:0] != 2'b00)
        fail($sformatf("dsp reset %0d: baseline flags %02b", trial, flags[1:0]));
      wait_ticks(2);
      quiet = 0;
    end

    // dsp reset in the cycles of the baseline writes of a calibration scan
    settings_change(ADDR_CTRL, 1 | 2);
    pen_at_next_scan(0);
    wait_scans(1);
    for (int trial = 0; trial < 8; trial++) begin
      logic [31:0] old_words [8];
      logic [31:0] new_words [8];
      int group;
      if (verbose)
        $display("%0.1f ns  reset in a calibration write %0d", $realtime, trial);
      wait_scan_position(30, 100000);
      while (!(model.running && model.cur_window() == IN_LISTEN
               && int'(model.cur_index()) == burst_len + listen_len - 1))
        @(posedge clk_afe);
      group = model.cur_group();
      for (int channel = 0; channel < 8; channel++)
        old_words[channel] = model.baseline_word(8 * group + channel);
      wait_ticks(1);
      while (model_ticked != tick_count - 1)
        @(posedge clk_afe);
      for (int channel = 0; channel < 8; channel++)
        new_words[channel] = model.baseline_word(8 * group + channel);
      quiet = 1;
      offset = 45 + 9 * trial;
      last_before = tick_count - 1;
      dsp_edge();
      while ($realtime < tick_time[last_before] + real'(offset) * period_ns)
        dsp_edge();
      scheduled.push_back('{tick: 32'(tick_before($realtime) + 1), kind: 8'(EVENT_RESET_DSP)});
      pulse_reset_dsp();
      wait_ticks(12);
      for (int channel = 0; channel < 8; channel++) begin
        table_access(TABLE_BASELINE, 8 * group + channel, word, error, 0.0, 0);
        if (word[31:0] !== old_words[channel] && word[31:0] !== new_words[channel])
          fail($sformatf("baseline 0x%02h reads 0x%08h after a reset in its write, expected 0x%08h or 0x%08h",
                         8 * group + channel, word[31:0], old_words[channel], new_words[channel]));
      end
      quiet = 0;
    end

    // A dsp reset just after the lanes took the first set of a calibration
    // scan, with no set arriving until the memories are clear. The scan goes
    // on from its second set, so it is incomplete and leaves its flag clear.
    while (!(model.running && model.cur_group() == 0 && model.cur_index() == 0))
      @(posedge clk_afe);
    first_tick = model_ticked + 1;
    while (tick_count <= first_tick)
      @(posedge clk_afe);
    ticks_on = 0;
    #(tick_time[first_tick] + 100.0 - $realtime);
    scheduled.push_back('{tick: 32'(first_tick + 1), kind: 8'(EVENT_RESET_DSP)});
    pulse_reset_dsp();
    wait_status(4, 4);
    resume_ticks();
    settings_change(ADDR_CTRL, 1);
    wait_scans(1);
    expect_flags(2'b00);

    // a fresh calibration makes the reports valid and equal to the model again
    settings_change(ADDR_CTRL, 1);
    pen_at_next_scan(1, 40.3, 22.6);
    wait_scans(1);
    calibrate(0, 1);
    wait_scans(2);
    wait_report_of_this_scan(report);
    if (!report[63])
      fail("no valid report after the dsp resets and a calibration");

    // A dsp reset clears quiet, so the first valid report after it is sent
    // whatever it dropped: nothing waiting, two reports waiting, or a pen
    // report that was taken.
    start_injected_pens();
    expect_scan(PEN_NONE, 0, SENDS_NO_PEN);
    expect_scan(PEN_NONE, 0, SENDS_NOTHING);
    expect_scan(PEN_NONE, 0, SENDS_INCOMPLETE);
    reset_in_scan();
    expect_scan(PEN_NONE, 1, SENDS_CALIBRATE);
    expect_scan(PEN_NONE, 0, SENDS_NO_PEN);
    expect_scan(PEN_NONE, 0, SENDS_NOTHING);

    expect_scan(PEN_X, 0, SENDS_NOTHING);
    hold_reports();
    expect_scan(PEN_NONE, 0, SENDS_NOTHING);
    expect_scan(PEN_NONE, 0, SENDS_INCOMPLETE);
    reset_in_scan();
    ready_mode = READY_ALWAYS;
    expect_scan(PEN_NONE, 1, SENDS_CALIBRATE);
    expect_scan(PEN_NONE, 0, SENDS_NO_PEN);

    expect_scan(PEN_BOTH, 0, SENDS_PEN_BOTH);
    expect_scan(PEN_NONE, 0, SENDS_INCOMPLETE);
    reset_in_scan();
    expect_scan(PEN_NONE, 1, SENDS_CALIBRATE);
    expect_scan(PEN_NONE, 0, SENDS_NO_PEN);
    expect_scan(PEN_NONE, 0, SENDS_NOTHING);
    check_sends();
  endtask

  task automatic test_reset_afe();
    logic [31:0] sets;
    logic [31:0] sets_before;
    logic [15:0] dropped;
    logic [15:0] flags;
    int certain;
    int uncertain;
    int offset;
    int first_valid;
    int first_counted;
    int last_before;
    longint asserted_cycle;
    pending_t entry;

    front_latency = 2;
    burst_len = 2;
    listen_len = 4;
    idle_len = 2;
    freq0 = 'h0290;
    bring_up(1 | 2);
    scene.pen_x = 9.4;
    scene.pen_y = 30.1;
    calibrate(0, 1);
    pen_at_next_scan(1, 9.4, 30.1);
    wait_scans(1);

    for (int trial = 0; trial < 16; trial++) begin
      if (verbose)
        $display("%0.1f ns  reset %0d, %0d ticks, %0d scans", $realtime, trial, tick_count, scan_starts);
      wait_scan_position(40, 100000);
      quiet = 1;
      wait_ticks(9);
      pause_ticks();
      read_status_table(sets_before, dropped, flags, 0);
      first_counted = tick_count;
      resume_ticks();
      do
        afe_edge();
      while (tick_count % 8 != (3 * trial) % 8 || afe_cycle != last_tick_cycle);

      // assert a different number of clk_afe cycles after the tick was driven
      offset = trial % 16;
      while (afe_cycle < last_tick_cycle + offset)
        afe_edge();
      last_before = tick_count - 1;
      if (offset == 0)
        fate[last_before] = FATE_IGNORED;
      else if (offset <= 6)
        fate[last_before] = FATE_UNCERTAIN;
      // The ticks before the reset are compared with the model after it, so
      // the sequencer's outputs are left unchecked until the restart.
      state_checks = 0;
      ticks_on = 0;
      asserted_cycle = afe_cycle;
      scheduled.push_back('{tick: 32'(last_before + 1), kind: 8'(EVENT_RESET_AFE)});

      // one tick while in reset and one in the first cycle after the release
      fate[tick_count] = FATE_IGNORED;
      fate[tick_count + 1] = FATE_IGNORED;
      extra_ticks.push_back(asserted_cycle + 2);
      extra_ticks.push_back(asserted_cycle + 4);
      entry = '{kind: 8'(PENDING_RESENT), address: 8'h00, data: 16'h0000, confirmed: 1'b0};
      pending.push_back(entry);
      pulse_reset_afe();
      next_tick_cycle = asserted_cycle + 20;
      ticks_on = 1;

      // the sequencer restarts from group 0 once the settings are resent
      wait_ticks(8);
      if (pending.size() > 0)
        fail($sformatf("afe reset %0d: no scan start after the reset", trial));
      state_checks = 1;
      pause_ticks();
      certain = 0;
      uncertain = 0;
      for (int u = first_counted; u < tick_count; u++) begin
        if (fate_of(u) == FATE_ACCEPTED)
          certain++;
        if (fate_of(u) == FATE_UNCERTAIN)
          uncertain++;
      end
      read_status_table(sets, dropped, flags, 0);
      resume_ticks();
      if (int'(sets - sets_before) < certain || int'(sets - sets_before) > certain + uncertain)
        fail($sformatf("afe reset %0d at cycle %0d: %0d sets processed for %0d accepted and %0d uncertain ticks",
                       trial, offset, sets - sets_before, certain, uncertain));
      if (dropped != 0)
        fail($sformatf("afe reset %0d: %0d sets dropped", trial, dropped));
      wait_ticks(2);
      quiet = 0;
    end

    // complete scans after the last reset give valid reports again
    first_valid = reports_valid;
    wait_scans(2);
    wait_reports(reports_taken + 1);
    if (reports_valid <= first_valid)
      fail("no valid report after the afe resets");
  endtask

  task automatic test_reset_ring();
    int data;
    logic [63:0] word;
    logic [63:0] report;
    bit error;
    logic [63:0] answer;

    front_latency = 2;
    burst_len = 2;
    listen_len = 4;
    idle_len = 2;
    freq1 = 'h02E0;
    bring_up(1 | 2 | 4);
    shadow_kept = 1;
    scene.pen_x = 50.2;
    scene.pen_y = 5.5;
    settings_change(ADDR_CTRL, 1 | 4);
    pen_at_next_scan(1, 50.2, 5.5);
    wait_scans(2);

    for (int trial = 0; trial < 16; trial++) begin
      if (verbose)
        $display("%0.1f ns  reset %0d, %0d ticks, %0d scans", $realtime, trial, tick_count, scan_starts);
      wait_scan_position(70, 100000);

      // Reset a number of ring cycles into a settings write or a table
      // access. Then a frame in the first cycle after the release, which is
      // not taken, or one that starts as the synchronizer releases, which
      // is served. The second frame is skipped while the first still runs.
      fork
        begin
          if (trial % 2 == 0)
            ring_frame(5, frame_of(0, 'h80, ADDR_MU, mu), answer);
          else
            ring_frame(5, frame_of(0, 'h80, ADDR_TBL_CTRL, TABLE_STATUS << 14), answer);
        end
        begin
          logic [63:0] probe;
          @(posedge clk_ring);
          repeat (trial) @(posedge clk_ring);
          #(DRIVE_DELAY_NS);
          scheduled.push_back('{tick: 32'(tick_count), kind: 8'(EVENT_RESET_RING)});
          pulse_reset_ring();
          if (trial % 2 == 1) begin
            @(posedge clk_ring);
            @(posedge clk_ring);
            #(DRIVE_DELAY_NS);
          end
          #0.1;
          if (!ring_lock) begin
            if (trial % 2 == 0) begin
              ring_frame(5, frame_of(0, 'h80, ADDR_DRV_AMP, 'h5A), probe, 0.0, 1);
            end else begin
              ring_frame(5, frame_of(0, 0, ADDR_ID, 0), probe, 0.0, 1);
              if ({probe[31:24], probe[39:32]} != 16'h5E4D)
                fail($sformatf("ring reset %0d: first frame after the synchronizer reads ID 0x%02h%02h",
                               trial, probe[31:24], probe[39:32]));
            end
          end
        end
      join
      while (ring_lock)
        @(posedge clk_ring);

      // follow the resend from a different ring cycle each time
      repeat (trial % 7)
        @(posedge clk_ring);
      wait_status(3, 2);

      ring_read(ADDR_DRV_AMP, data);
      if (data != 'h0080)
        fail($sformatf("ring reset %0d: DRV_AMP 0x%04h, frame taken while in reset", trial, data));
      ring_read(ADDR_TBL_CTRL, data);
      if (data != 0)
        fail($sformatf("ring reset %0d: TBL_CTRL 0x%04h after the reset", trial, data));
      wait_status(3, 2);

      // the registers are back at reset values, so the MCU programs them again
      settings_write(ADDR_BURST_LEN, burst_len);
      settings_write(ADDR_LISTEN_LEN, listen_len);
      settings_write(ADDR_IDLE_LEN, idle_len);
      settings_write(ADDR_AFE_LAT, front_latency);
      settings_write(ADDR_MU, mu);
      settings_write(ADDR_FREQ1, freq1);
      settings_write(ADDR_CTRL, 1 | 4);
      settings_settle();
      table_access(TABLE_STATUS, 0, word, error, 0.0, 0);
      if (error || !word[50])
        fail($sformatf("ring reset %0d: status table access after the reset failed", trial));
    end
    wait_scans(2);
    wait_report_of_this_scan(report);
    if (!report[63])
      fail("no valid report after the ring resets");
  endtask

  task automatic test_reset_all();
    logic [63:0] report;
    // random weak drives leave the positions to the model comparison
    positions_known = 0;
    for (int round = 0; round < 3; round++) begin
      // random settings and traffic
      burst_len = random.range(1, 3);
      listen_len = random.range(2, 5);
      idle_len = random.range(1, 3);
      mu = random.range(5, 10);
      freq0 = random.range('h0280, 'h0300);
      drive_amp = random.range(32, 255);
      ref_sel = random.range(0, 127) | (random.range(0, 127) << 8);
      gain0 = random.next() & 'hFFFF;
      front_latency = random.range(1, 2);
      ready_mode = READY_RANDOM;
      ready_percent = random.range(10, 90);
      scene = new(longint'(round) + 77);
      scene.pen_x = 2.0 + 60.0 * scene.random.uniform();
      scene.pen_y = 2.0 + 60.0 * scene.random.uniform();
      if (round == 0)
        bring_up(1 | 2);
      else
        restart_after_all(1 | 2);
      pen_at_next_scan(1);
      settings_change(ADDR_CTRL, 1);
      wait_scans(1 + round);
      wait_model_ticks(random.range(10, 100));

      // all three resets at their minimum lengths, then an access in the
      // first cycle after each release
      fork
        begin
          dsp_edge();
          pulse_reset_dsp();
          ready_mode = READY_ALWAYS;
        end
        begin
          afe_edge();
          ticks_on = 0;
          fate[tick_count] = FATE_IGNORED;
          extra_ticks.push_back(afe_cycle + 4);
          pulse_reset_afe();
        end
        begin
          @(posedge clk_ring);
          #(DRIVE_DELAY_NS);
          pulse_reset_ring();
          begin
            logic [63:0] answer;
            ring_frame(5, frame_of(0, 'h80, ADDR_MU, 3), answer, 0.0, 1);
          end
        end
      join
      drop_reports();
      pending.delete();
      scheduled.delete();
      table_expects.delete();
      repeat (20) @(posedge clk_ring);
      begin
        int data;
        ring_read(ADDR_MU, data);
        if (data != 8)
          fail($sformatf("MU 0x%04h after a frame in the first cycle after the ring reset", data));
      end
    end
    restart_after_all(1 | 2);
    pen_at_next_scan(1);
    settings_change(ADDR_CTRL, 1);
    wait_scans(2);
    wait_report_of_this_scan(report);
    if (!report[63])
      fail("no valid report after the last reset of all domains");
  endtask

  // After all three resets the design starts afresh, and so does the model.
  task automatic restart_after_all(int control);
    model = new();
    model.settings_resent();
    counters_known = 1;
    reset_output_image();
    output_active = output_shadow;
    quiet = 1;
    wait_status(7, 6);
    resume_ticks();
    wait_ticks(4);
    program_settings();
    start_scans(control);
  endtask

  // ---------------------------------------------------------------------
  // Test mode
  // ---------------------------------------------------------------------

  localparam real SCAN_PERIOD_NS = 40.0;

  real afe_rise_ns = 0.0;
  bit  capture_watch = 0;
  int  capture_changes = 0;

  always @(posedge clk_afe)
    afe_rise_ns = $realtime;

  // A capture passes whole clk_afe pulses, so the afe domain's outputs change
  // only on a rising edge of clk_afe.
  always @(afe_drv_p) begin
    if (capture_watch) begin
      capture_changes++;
      if (clk_afe !== 1'b1 || $realtime != afe_rise_ns)
        fail($sformatf("afe_drv_p changed in a capture %0.3f ns after a rising edge of clk_afe",
                       $realtime - afe_rise_ns));
    end
  end

  // scan_clk always stops low
  task automatic scan_cycles(int count);
    repeat (count) begin
      #(SCAN_PERIOD_NS / 2.0);
      scan_clk = 1;
      #(SCAN_PERIOD_NS / 2.0);
      scan_clk = 0;
    end
  endtask

  task automatic scan_frame(logic [39:0] bytes, output logic [39:0] answer);
    for (int position = 0; position < 5; position++) begin
      cfg_in_frame = 1;
      cfg_in_data = bytes[8 * position +: 8];
      #(SCAN_PERIOD_NS / 2.0);
      scan_clk = 1;
      #(DRIVE_DELAY_NS);
      if (cfg_out_frame !== 1'b1)
        fail($sformatf("test mode: frame byte %0d not forwarded", position));
      answer[8 * position +: 8] = cfg_out_data;
      #(SCAN_PERIOD_NS / 2.0 - DRIVE_DELAY_NS);
      scan_clk = 0;
    end
    cfg_in_frame = 0;
    scan_cycles(2);
  endtask

  task automatic scan_read(int address, output int data);
    logic [39:0] answer;
    scan_frame(40'(frame_of(0, 0, address, 0)), answer);
    if (answer[23:0] !== {8'(address), 8'h00, 8'hFF})
      fail($sformatf("test mode: read frame forwarded as 0x%06h", answer[23:0]));
    data = {answer[31:24], answer[39:32]};
  endtask

  // A shift arms both controllers for one capture. scan_clk stays low here,
  // so no flop moves.
  task automatic arm_capture();
    scan_en = 1;
    #(SCAN_PERIOD_NS);
  endtask

  // one capture: scan_en low, a trigger, then scan_en high with scan_clk low
  task automatic capture_pulse(bit afe_domain, int pulses, bit second_edge = 0);
    scan_en = 0;
    #100.0;
    capture_changes = 0;
    capture_watch = 1;
    if (afe_domain)
      tst_trig_afe = 1;
    else
      tst_trig_dsp = 1;

    // a trigger that bounces, seen as two edges in the afe domain
    if (second_edge) begin
      #60.0;
      tst_trig_afe = 0;
      #60.0;
      tst_trig_afe = 1;
      #130.0;
    end else begin
      #250.0;
    end
    capture_watch = 0;
    if (capture_changes != pulses)
      fail($sformatf("%s capture: afe_drv_p changed %0d times, expected %0d", afe_domain ? "afe" : "dsp",
                     capture_changes, pulses));
    scan_en = 1;
    #(SCAN_PERIOD_NS);
    tst_trig_afe = 0;
    tst_trig_dsp = 0;
  endtask

  // The scanner is brought up in functional mode and stopped in a burst whose
  // drive toggles in every clk_afe cycle. Test mode then takes every reset
  // from rst_dsp_n, so rst_afe_n and rst_ring_n are dropped as the chip's
  // tester leaves them. scan_en stays low while scan_clk runs, because a
  // scan-inserted netlist shifts instead.
  task automatic test_scan();
    int data;

    freq0 = 'h8000;
    burst_len = 12;
    listen_len = 1;
    idle_len = 1;
    bring_up(1);

    // two reports wait for the MCU
    ready_mode = READY_LOW;
    wait_scans(3);
    wait_ticks(3);
    pause_ticks();
    while (ring_lock || table_lock)
      @(posedge clk_ring);
    if (!model.report_full || !model.waiting_full || rpt_valid !== 1'b1)
      fail("no report waiting behind the offered one");
    if (afe_sel_grp !== 16'h0001 || afe_drv_amp !== 8'h80)
      fail($sformatf("group select 0x%04h and drive 0x%02h, no burst of group 0", afe_sel_grp, afe_drv_amp));

    tst_mode = 1;
    #(SCAN_PERIOD_NS);
    rst_afe_n = 0;
    rst_ring_n = 0;
    #(SCAN_PERIOD_NS);

    // the ring captures on scan_clk
    scan_read(ADDR_ID, data);
    if (data != 'h5E4D)
      fail($sformatf("test mode: ID reads 0x%04h", data));
    scan_read(ADDR_FREQ0, data);
    if (data != 'h8000)
      fail($sformatf("test mode: FREQ0 reads 0x%04h, expected 0x8000", data));

    // The controllers are not armed before the first shift, so a trigger
    // then gives no pulse. After that, one pulse per afe capture with the
    // count flop at its reset value, none from a dsp capture, and none more
    // from a second trigger edge.
    capture_pulse(1, 0);
    for (int trial = 0; trial < 3; trial++) begin
      #(7.0 * real'(trial));
      capture_pulse(1, 1);
    end
    capture_pulse(0, 0);
    capture_pulse(1, 1, 1);

    // In test mode rst_dsp_n resets every domain at once, with no clock edge
    // in the domain, and drops both reports. A dsp capture then offers none.
    scan_en = 0;
    rst_dsp_n = 0;
    drop_reports();
    #100.0;
    rst_dsp_n = 1;
    arm_capture();
    capture_pulse(0, 0);
    if (rpt_valid !== 1'b0)
      fail("test mode: a report offered after the reset and a dsp capture");
  endtask

  // ---------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------

  initial begin : watchdog
    real limit_us;
    limit_us = 4000.0;
    void'($value$plusargs("watchdog_us=%f", limit_us));
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: test %s still running after %0.0f us", test_name, limit_us));
    $display("%0.1f ns  ticks %0d (model %0d, on %0d), ring lock %0d, table lock %0d, frame %0d, table %0d",
             $realtime, tick_count, model_ticked, ticks_on, ring_lock, table_lock, frame_pending, table_pending);
    $display("%0.1f ns  model running %0d group %0d window %0d index %0d, %0d ticks to the scan end",
             $realtime, model.running, model.cur_group(), model.cur_window(), model.cur_index(),
             model.ticks_to_scan_end());
    summary();
    finish_run();
  end

  initial begin : run
    longint unsigned seed;
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random = new(seed);
    scene = new(seed + 1000);
    model = new();
    reset_output_image();
    output_active = output_shadow;

    verbose = $test$plusargs("verbose");
    $display("test %s, clk_dsp %0.3f ns, clk_afe %0.3f ns", test_name, period_ns, afe_period_ns);
    case (test_name)
      "workload": test_workload();
      "calibrate": test_calibrate();
      "reset_dsp": test_reset_dsp();
      "reset_afe": test_reset_afe();
      "reset_ring": test_reset_ring();
      "reset_all": test_reset_all();
      "ring": test_ring();
      "edges": test_edges();
      "noise": test_noise();
      "report": test_report();
      "latency2": test_latency2();
      "scan": test_scan();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    summary();
    finish_run();
  end

endmodule
