// Lane against release 1.3's lane in lock step, random sets with extreme values
`timescale 1ns/1ps

module lane_lockstep_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        clear_active = 1'b0;
  logic [7:0]  clear_addr = '0;
  logic        lane_start = 1'b0;
  logic [3:0]  lane_group = '0;
  logic [3:0]  lane_mu = '0;
  logic [23:0] lane_samples = '0;
  logic [11:0] ref_stream = '0;
  logic [23:0] clean;
  logic [23:0] reference_clean;

  always #3.125 clk = ~clk;

  lms_lane dut (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .clear_active(clear_active), .clear_addr(clear_addr),
    .lane_start(lane_start), .lane_group(lane_group), .lane_mu(lane_mu), .lane_samples(lane_samples),
    .ref_stream(ref_stream), .lane_clean(clean)
  );

  reference_lms_lane reference (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .clear_active(clear_active), .clear_addr(clear_addr),
    .lane_start(lane_start), .lane_group(lane_group), .lane_mu(lane_mu), .lane_samples(lane_samples),
    .ref_stream(ref_stream), .lane_clean(reference_clean)
  );

  // stimulus values
  function automatic logic [11:0] small_value();
    return 12'($signed($urandom_range(0, 64)) - 32);
  endfunction

  function automatic logic [11:0] extreme_value();
    case ($urandom_range(0, 9))
      0: return 12'h7ff;
      1: return 12'h800;
      2: return 12'h801;
      3: return 12'h7fe;
      4: return 12'h000;
      5: return 12'hfff;
      default: return 12'($urandom);
    endcase
  endfunction

  // comparison on every falling edge
  int mismatches = 0;
  longint cycles = 0;
  int saturated = 0;
  int unsaturated = 0;
  int double_carries = 0;
  int taps_high = 0;
  int taps_low = 0;

  task automatic mismatch(string text);
    mismatches++;
    if (mismatches <= 10)
      $display("cycle %0d: %s", cycles, text);
  endtask

  always @(negedge clk) begin
    cycles++;
    if (rst_n) begin
      if (clean !== reference_clean)
        mismatch($sformatf("lane_clean %h, release 1.3 %h", clean, reference_clean));
      if (dut.write_enable_q !== reference.write_enable_q
          || (reference.write_enable_q && (dut.write_addr_q !== reference.write_addr_q
                                           || dut.write_data_q !== reference.write_data_q)))
        mismatch($sformatf("port B %b %h %h, release 1.3 %b %h %h", dut.write_enable_q, dut.write_addr_q,
                           dut.write_data_q, reference.write_enable_q, reference.write_addr_q,
                           reference.write_data_q));
      if (dut.read_enable_q !== reference.read_enable_q
          || (reference.read_enable_q && dut.read_addr_q !== reference.read_addr_q))
        mismatch($sformatf("port A %b %h, release 1.3 %b %h", dut.read_enable_q, dut.read_addr_q,
                           reference.read_enable_q, reference.read_addr_q));
      if (dut.read_enable_q && dut.write_enable_q && !clear_active && dut.read_addr_q == dut.write_addr_q)
        mismatch($sformatf("port A and port B both on address %h", dut.read_addr_q));
      if (dut.error_load_q) begin
        if (dut.g_channel[0].u_channel.acc_middle_carry_q == 2'd2)
          double_carries++;
      end
    end
  end

  // Release 1.3 saturates e where its difference leaves 12 bits, and a tap
  // where its sum leaves 16 bits.
  function automatic bit in_range(logic [17:0] difference);
    return difference[17:11] == '0 || difference[17:11] == '1;
  endfunction

  function automatic int tap_saturation(logic [17:0] tap_sum);
    if (tap_sum[17:15] == '0 || tap_sum[17:15] == '1)
      return 0;
    return tap_sum[17] ? -1 : 1;
  endfunction

  always @(posedge clk) begin
    if (rst_n && dut.error_load_q) begin
      if (in_range(reference.g_channel[0].u_channel.difference))
        unsaturated++;
      else
        saturated++;
      if (in_range(reference.g_channel[1].u_channel.difference))
        unsaturated++;
      else
        saturated++;
    end
    if (rst_n && reference.update_write && !clear_active) begin
      for (int channel = 0; channel < 2; channel++) begin
        case (tap_saturation(channel == 0 ? reference.g_channel[0].u_channel.tap_sum
                                          : reference.g_channel[1].u_channel.tap_sum))
          1: taps_high++;
          -1: taps_low++;
          default: ;
        endcase
      end
    end
  end

  // The memory clear, as the lane controller does it
  task automatic clear_banks();
    clear_active <= 1'b1;
    for (int address = 0; address < 256; address++) begin
      clear_addr <= 8'(address);
      @(posedge clk) #1;
    end
    clear_active <= 1'b0;
  endtask

  // Inputs change 1 ns after the edge, so the gated lane clock never races them.
  initial begin
    int seed;
    int sets;
    int mode;

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("sets=%d", sets))
      sets = 20000;
    void'($urandom(seed));

    repeat (3) @(posedge clk) #1;
    rst_n <= 1'b1;
    clear_banks();
    repeat (4) @(posedge clk) #1;

    for (int set = 0; set < sets; set++) begin
      mode = $urandom_range(0, 3);
      lane_group <= 4'($urandom);
      case (mode)
        0: begin
          lane_mu <= 4'($urandom);
          lane_samples <= 24'($urandom);
        end
        1: begin
          lane_mu <= 4'($urandom_range(8, 15));
          lane_samples <= {small_value(), small_value()};
        end
        default: begin
          lane_mu <= 4'($urandom_range(1, 4));
          lane_samples <= {extreme_value(), extreme_value()};
        end
      endcase
      lane_start <= 1'b1;
      @(posedge clk) #1;
      lane_start <= 1'b0;

      // The lane takes a set every 42 cycles at most.
      for (int cycle = 0; cycle < 41 + $urandom_range(0, 8); cycle++) begin
        case (mode)
          0: ref_stream <= 12'($urandom);
          1: ref_stream <= small_value();
          2: ref_stream <= extreme_value();
          default: ref_stream <= $urandom_range(0, 1) ? 12'h800 : 12'h7ff;
        endcase
        @(posedge clk) #1;
      end

      // a dsp reset now and then, between sets
      if ($urandom_range(0, 499) == 0) begin
        rst_n <= 1'b0;
        @(posedge clk) #1;
        rst_n <= 1'b1;
        clear_banks();
        repeat (2) @(posedge clk) #1;
      end
    end

    if (saturated == 0 || unsaturated == 0)
      mismatch($sformatf("errors seen saturated %0d times and in range %0d times, both must occur", saturated,
                         unsaturated));
    if (taps_high == 0 || taps_low == 0)
      mismatch($sformatf("taps saturated high %0d times and low %0d times, both must occur", taps_high, taps_low));
    if (double_carries == 0)
      mismatch("no accumulator middle part carried two");
    $display("lane_lockstep_tb: seed %0d, %0d sets, %0d cycles, errors saturated %0d, in range %0d, taps saturated high %0d, low %0d, middle carry of two %0d",
             seed, sets, cycles, saturated, unsaturated, taps_high, taps_low, double_carries);
    if (mismatches == 0)
      $display("LANES PASS: seed %0d", seed);
    else
      $display("LANES FAIL: seed %0d, %0d mismatches", seed, mismatches);
    $finish;
  end

endmodule
