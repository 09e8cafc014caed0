// Report interface alone: places, overrun and the quiet state
`timescale 1ns/1ps

module rpt_if_tb;

  reg         clk = 1'b0;
  reg         rst_n = 1'b0;
  reg         report_valid = 1'b0;
  reg  [63:0] report_data = 64'd0;
  reg         rpt_ready = 1'b0;
  wire        rpt_valid;
  wire [63:0] rpt_data;

  rpt_if dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .report_valid (report_valid),
    .report_data  (report_data),
    .rpt_ready    (rpt_ready),
    .rpt_valid    (rpt_valid),
    .rpt_data     (rpt_data)
  );

  always #3.472 clk = ~clk;

  integer failures = 0;
  integer checks = 0;
  string case_name = "";

  task automatic fail(input string message);
    begin
      failures = failures + 1;
      $display("REPORT FAIL: %0s: %0s", case_name, message);
    end
  endtask

  // Reports as the centroid makes them. Invalid reports carry only the
  // header bits, and an axis without a pen has zero amplitude and position.
  localparam [63:0] VALID = 64'h8000_0000_0000_0000;
  localparam [63:0] PEN_X = 64'h1000_0000_0000_0000;
  localparam [63:0] PEN_Y = 64'h0800_0000_0000_0000;
  localparam [63:0] OVERRUN = 64'h4000_0000_0000_0000;

  function automatic [63:0] no_pen_report(input [2:0] label);
    no_pen_report = VALID | {5'b0, label, 56'b0};
  endfunction

  function automatic [63:0] invalid_report(input [2:0] label, input calibrate);
    invalid_report = {2'b00, calibrate, 2'b00, label, 56'b0};
  endfunction

  function automatic [63:0] pen_report(input [2:0] label, input x, input y, input [15:0] position);
    pen_report = VALID | {5'b0, label, 56'b0};
    if (x)
      pen_report = pen_report | PEN_X | {8'b0, 12'h3A5, 12'b0, position, 16'b0};
    if (y)
      pen_report = pen_report | PEN_Y | {20'b0, 12'h1C3, 16'b0, position};
  endfunction

  // MCU side
  reg [63:0] taken [0:63];
  integer taken_count = 0;
  reg held = 1'b0;
  reg [63:0] held_data = 64'd0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (rpt_valid !== 1'b0 && rpt_valid !== 1'b1)
        fail("rpt_valid unknown");
      if (held && (rpt_valid !== 1'b1 || rpt_data !== held_data))
        fail($sformatf("report %h left or changed while not taken", held_data));
      if (rpt_valid === 1'b1 && rpt_ready) begin
        if (taken_count < 64)
          taken[taken_count] = rpt_data;
        taken_count = taken_count + 1;
      end
    end
    held = rst_n && rpt_valid === 1'b1 && !rpt_ready;
    held_data = rpt_data;
  end

  // Inputs change at the falling edge, one cycle a call
  task automatic cycle(input valid, input [63:0] data, input ready);
    begin
      @(negedge clk);
      report_valid = valid;
      report_data = valid ? data : 64'd0;
      rpt_ready = ready;
      @(posedge clk);
    end
  endtask

  task automatic offer(input [63:0] data);
    cycle(1'b1, data, 1'b0);
  endtask

  task automatic drain;
    integer count;
    begin
      for (count = 0; count < 4; count = count + 1)
        cycle(1'b0, 64'd0, 1'b1);
    end
  endtask

  // A report offered while the MCU takes everything: sent or dropped
  task automatic probe(input [63:0] data);
    begin
      cycle(1'b1, data, 1'b1);
      drain;
    end
  endtask

  task automatic start_case(input string name);
    begin
      case_name = name;
      @(negedge clk);
      report_valid = 1'b0;
      rpt_ready = 1'b0;
      rst_n = 1'b0;
      repeat (4) @(negedge clk);
      if (rpt_valid !== 1'b0)
        fail("rpt_valid not low in reset");
      rst_n = 1'b1;
      taken_count = 0;
    end
  endtask

  reg [63:0] expected [0:7];

  task automatic expect_taken(input integer count);
    integer index;
    begin
      checks = checks + 1;
      if (taken_count != count)
        fail($sformatf("MCU took %0d reports, %0d expected", taken_count, count));
      for (index = 0; index < count && index < taken_count; index = index + 1)
        if (taken[index] !== expected[index])
          fail($sformatf("report %0d taken as %h, %h expected", index, taken[index], expected[index]));
    end
  endtask

  task automatic expect_held(input [63:0] data);
    begin
      #1;
      checks = checks + 1;
      if (rpt_valid !== 1'b1 || rpt_data !== data)
        fail($sformatf("report register holds %b %h, %h expected", rpt_valid, rpt_data, data));
    end
  endtask

  // Both places full, then the register is taken in the very cycle that the
  // next report arrives. The arriving report goes to the waiting register
  // after the move, without overrun.
  task automatic same_cycle(input [63:0] first, input [63:0] second, input [63:0] arriving);
    begin
      offer(first);
      offer(second);
      expect_held(first);
      cycle(1'b1, arriving, 1'b1);
      expect_held(second);
    end
  endtask

  // Reference written from the report rules, for the random phase
  reg        model_valid;
  reg [63:0] model_data;
  reg        model_waiting;
  reg [63:0] model_waiting_data;
  reg        model_quiet;
  integer    same_cycle_seen [0:3];

  task automatic model_reset;
    begin
      model_valid = 1'b0;
      model_data = 64'd0;
      model_waiting = 1'b0;
      model_waiting_data = 64'd0;
      model_quiet = 1'b0;
    end
  endtask

  task automatic model_step(input valid, input [63:0] data, input ready);
    reg no_pen;
    reg queued;
    reg overrun;
    integer kind;
    begin
      no_pen = data[63] && !data[60] && !data[59];
      queued = valid && !(model_quiet && no_pen);
      overrun = 1'b0;

      // same-cycle arrivals by kind
      if (valid && model_valid && ready && model_waiting) begin
        kind = !data[63] ? 0 : !no_pen ? 1 : model_quiet ? 2 : 3;
        same_cycle_seen[kind] = same_cycle_seen[kind] + 1;
      end

      if (!model_valid || ready) begin
        model_valid = model_waiting;
        model_data = model_waiting_data;
        model_waiting = 1'b0;
      end

      if (queued) begin
        if (!model_valid) begin
          model_valid = 1'b1;
          model_data = data;
        end else begin
          overrun = model_waiting;
          model_waiting = 1'b1;
          model_waiting_data = data | (overrun ? OVERRUN : 64'd0);
        end
        if (data[63] || overrun)
          model_quiet = no_pen;
      end
    end
  endtask

  function automatic [63:0] random_report(input integer serial);
    integer kind;
    begin
      kind = $urandom % 8;
      if (kind < 3)
        random_report = no_pen_report(serial[2:0]);
      else if (kind < 5)
        random_report = invalid_report(serial[2:0], kind == 4);
      else
        random_report = pen_report(serial[2:0], kind != 6, kind != 5, serial[15:0]);
    end
  endfunction

  task automatic random_phase(input integer cycles);
    integer count;
    integer ready_percent;
    integer valid_percent;
    reg        valid;
    reg [63:0] data;
    reg        ready;
    begin
      model_reset;
      ready_percent = 50;
      valid_percent = 30;
      for (count = 0; count < cycles; count = count + 1) begin
        if (count % 500 == 0) begin
          ready_percent = 10 + $urandom % 81;
          valid_percent = 10 + $urandom % 51;
        end
        valid = ($urandom % 100) < valid_percent;
        data = random_report(count);
        ready = ($urandom % 100) < ready_percent;

        if (count % 1500 == 1499) begin
          @(negedge clk);
          report_valid = 1'b0;
          rst_n = 1'b0;
          model_reset;
          @(negedge clk);
          rst_n = 1'b1;
        end

        cycle(valid, data, ready);
        model_step(valid, data, ready);
        #1;
        if (rpt_valid !== model_valid || (model_valid && rpt_data !== model_data)) begin
          fail($sformatf("cycle %0d: rpt_valid %b rpt_data %h, reference %b %h", count, rpt_valid, rpt_data,
                         model_valid, model_data));
          count = cycles;
        end
      end
    end
  endtask

  integer serial;

  initial begin : watchdog
    #(4_000_000);
    $display("REPORT FAIL: time-out");
    $finish;
  end

  initial begin
    same_cycle_seen[0] = 0;
    same_cycle_seen[1] = 0;
    same_cycle_seen[2] = 0;
    same_cycle_seen[3] = 0;

    // Register taken as a no-pen report arrives, quiet set: dropped
    start_case("same cycle, no-pen, quiet set");
    same_cycle(no_pen_report(1), invalid_report(2, 0), no_pen_report(3));
    drain;
    probe(no_pen_report(4));
    probe(pen_report(5, 1, 1, 16'h0480));
    probe(no_pen_report(6));
    expected[0] = no_pen_report(1);
    expected[1] = invalid_report(2, 0);
    expected[2] = pen_report(5, 1, 1, 16'h0480);
    expected[3] = no_pen_report(6);
    expect_taken(4);

    // Register taken as a no-pen report arrives, quiet clear: it waits
    // without overrun and sets quiet
    start_case("same cycle, no-pen, quiet clear");
    same_cycle(pen_report(1, 1, 0, 16'h1200), invalid_report(2, 1), no_pen_report(3));
    drain;
    probe(no_pen_report(4));
    probe(pen_report(5, 0, 1, 16'h2200));
    expected[0] = pen_report(1, 1, 0, 16'h1200);
    expected[1] = invalid_report(2, 1);
    expected[2] = no_pen_report(3);
    expected[3] = pen_report(5, 0, 1, 16'h2200);
    expect_taken(4);

    // Register taken as an invalid report arrives, quiet set: it waits
    // without overrun and quiet stays, so the next no-pen report is dropped
    start_case("same cycle, invalid, quiet set");
    same_cycle(no_pen_report(1), invalid_report(2, 0), invalid_report(3, 1));
    drain;
    probe(no_pen_report(4));
    probe(pen_report(5, 1, 0, 16'h0100));
    expected[0] = no_pen_report(1);
    expected[1] = invalid_report(2, 0);
    expected[2] = invalid_report(3, 1);
    expected[3] = pen_report(5, 1, 0, 16'h0100);
    expect_taken(4);

    // The same with quiet clear: it stays clear
    start_case("same cycle, invalid, quiet clear");
    same_cycle(pen_report(1, 0, 1, 16'h3F00), invalid_report(2, 0), invalid_report(3, 0));
    drain;
    probe(no_pen_report(4));
    probe(no_pen_report(5));
    expected[0] = pen_report(1, 0, 1, 16'h3F00);
    expected[1] = invalid_report(2, 0);
    expected[2] = invalid_report(3, 0);
    expected[3] = no_pen_report(4);
    expect_taken(4);

    // Register taken as a pen report arrives, quiet set: it waits without
    // overrun and clears quiet, on X alone and on Y alone
    start_case("same cycle, pen on X, quiet set");
    same_cycle(no_pen_report(1), invalid_report(2, 0), pen_report(3, 1, 0, 16'h0A80));
    drain;
    probe(no_pen_report(4));
    probe(no_pen_report(5));
    expected[0] = no_pen_report(1);
    expected[1] = invalid_report(2, 0);
    expected[2] = pen_report(3, 1, 0, 16'h0A80);
    expected[3] = no_pen_report(4);
    expect_taken(4);

    start_case("same cycle, pen on Y, quiet set");
    same_cycle(no_pen_report(1), invalid_report(2, 1), pen_report(3, 0, 1, 16'h0B80));
    drain;
    probe(no_pen_report(4));
    probe(no_pen_report(5));
    expected[0] = no_pen_report(1);
    expected[1] = invalid_report(2, 1);
    expected[2] = pen_report(3, 0, 1, 16'h0B80);
    expected[3] = no_pen_report(4);
    expect_taken(4);

    start_case("same cycle, pen, quiet clear");
    same_cycle(pen_report(1, 1, 1, 16'h0C00), invalid_report(2, 0), pen_report(3, 1, 1, 16'h0C40));
    drain;
    probe(no_pen_report(4));
    probe(no_pen_report(5));
    expected[0] = pen_report(1, 1, 1, 16'h0C00);
    expected[1] = invalid_report(2, 0);
    expected[2] = pen_report(3, 1, 1, 16'h0C40);
    expected[3] = no_pen_report(4);
    expect_taken(4);

    // Overruns with the register not taken, for contrast. An invalid report
    // that replaces a waiting one clears quiet (N4, I6, N7).
    start_case("overrun by invalid, quiet set");
    offer(no_pen_report(4));
    offer(invalid_report(5, 1));
    offer(invalid_report(6, 1));
    expect_held(no_pen_report(4));
    drain;
    probe(no_pen_report(7));
    expected[0] = no_pen_report(4);
    expected[1] = invalid_report(6, 1) | OVERRUN;
    expected[2] = no_pen_report(7);
    expect_taken(3);

    start_case("overrun by no-pen, quiet clear");
    offer(pen_report(1, 1, 1, 16'h0500));
    offer(invalid_report(2, 0));
    offer(no_pen_report(3));
    drain;
    probe(no_pen_report(4));
    expected[0] = pen_report(1, 1, 1, 16'h0500);
    expected[1] = no_pen_report(3) | OVERRUN;
    expect_taken(2);

    start_case("both full, no-pen, quiet set");
    offer(no_pen_report(1));
    offer(invalid_report(2, 0));
    offer(no_pen_report(3));
    drain;
    expected[0] = no_pen_report(1);
    expected[1] = invalid_report(2, 0);
    expect_taken(2);

    // clk_dsp reset with quiet set and both places full: the reports are
    // lost, rpt_valid falls at once and the next no-pen report is sent
    start_case("rst_n with quiet set");
    offer(no_pen_report(1));
    offer(invalid_report(2, 0));
    @(negedge clk);
    report_valid = 1'b0;
    rst_n = 1'b0;
    #1;
    checks = checks + 1;
    if (rpt_valid !== 1'b0)
      fail("rpt_valid still high in reset");
    cycle(1'b1, pen_report(3, 1, 1, 16'h0700), 1'b1);
    cycle(1'b1, pen_report(3, 1, 1, 16'h0700), 1'b1);
    @(negedge clk);
    report_valid = 1'b0;
    rst_n = 1'b1;
    taken_count = 0;
    drain;
    probe(no_pen_report(4));
    probe(no_pen_report(5));
    expected[0] = no_pen_report(4);
    expect_taken(1);

    // Random traffic against the reference
    case_name = "random";
    random_phase(30000);
    checks = checks + 1;
    for (serial = 0; serial < 4; serial = serial + 1)
      if (same_cycle_seen[serial] == 0)
        fail($sformatf("no same-cycle arrival of kind %0d (invalid, pen, no-pen quiet set, quiet clear)",
                       serial));

    if (failures == 0)
      $display("REPORT PASS: rpt_if, %0d directed checks and 30000 random cycles (same-cycle arrivals: %0d invalid, %0d pen, %0d no-pen with quiet set, %0d with quiet clear)",
               checks, same_cycle_seen[0], same_cycle_seen[1], same_cycle_seen[2], same_cycle_seen[3]);
    else
      $display("REPORT FAIL: rpt_if, %0d failed checks", failures);
    $finish;
  end

endmodule
