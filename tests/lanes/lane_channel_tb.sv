// Error and tap update stages of one lane channel, from forced register states
`timescale 1ns/1ps

module lane_channel_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [15:0] tap = '0;
  logic        error_load = 1'b0;
  logic [11:0] error;
  logic [15:0] tap_next;

  always #3.125 clk = ~clk;

  lane_channel dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .tap             (tap),
    .ref_value       (12'd0),
    .sample          (12'd0),
    .update_select   (1'b0),
    .shift           (4'd0),
    .accumulate_init (1'b0),
    .accumulate      (1'b0),
    .error_load      (error_load),
    .error           (error),
    .tap_next        (tap_next)
  );

  logic [7:0]  forced_high = '0;
  logic [1:0]  forced_middle_carry = '0;
  logic [8:0]  forced_middle = '0;
  logic        forced_low_carry = 1'b0;
  logic [16:0] forced_step = '0;
  logic        forced_round = 1'b0;

  int mismatches = 0;
  int error_checks = 0;
  int error_saturated = 0;
  int tap_checks = 0;
  int tap_saturated = 0;

  task automatic mismatch(string text);
    mismatches++;
    if (mismatches <= 10)
      $display("%s", text);
  endtask

  function automatic int saturate(int value, int bits);
    int high = (1 << (bits - 1)) - 1;
    if (value > high)
      return high;
    if (value < -high - 1)
      return -high - 1;
    return value;
  endfunction

  // One accumulator state at the end of a set. Its bits from 15 up hold
  // y - x = (high + middle_carry) * 2^9 + middle + low_carry.
  task automatic check_error(int high, int middle_carry, int middle, int low_carry);
    int difference = (high + middle_carry) * 512 + middle + low_carry;
    int expected = saturate(-difference, 12);

    forced_high = 8'(high);
    forced_middle_carry = 2'(middle_carry);
    forced_middle = 9'(middle);
    forced_low_carry = 1'(low_carry);
    error_load <= 1'b1;
    @(posedge clk) #1;
    error_load <= 1'b0;
    error_checks++;
    if (expected != -difference)
      error_saturated++;
    if ($signed(error) != 12'(expected))
      mismatch($sformatf("error: high %0d, middle carry %0d, middle %0d, low carry %0d: e %0d, expected %0d", high,
                         middle_carry, middle, low_carry, $signed(error), expected));
  endtask

  // One tap with one step and rounding bit
  task automatic check_tap(int tap_value, int step, int round);
    int expected = saturate(tap_value + step + round, 16);

    if (step < -65536 || step > 65535)
      return;
    tap = 16'(tap_value);
    forced_step = 17'(step);
    forced_round = 1'(round);
    #1;
    tap_checks++;
    if (expected != tap_value + step + round)
      tap_saturated++;
    if ($signed(tap_next) != 16'(expected))
      mismatch($sformatf("tap: %0d + %0d + %0d gives %0d, expected %0d", tap_value, step, round, $signed(tap_next),
                         expected));
  endtask

  initial begin
    repeat (2) @(posedge clk) #1;
    rst_n <= 1'b1;
    force dut.acc_high_q = forced_high;
    force dut.acc_middle_carry_q = forced_middle_carry;
    force dut.acc_middle_q = forced_middle;
    force dut.acc_middle_zero_q = (forced_middle == 9'd0);
    force dut.acc_low_carry_q = forced_low_carry;
    force dut.step_q = forced_step;
    force dut.round_q = forced_round;
    @(posedge clk) #1;

    // Every accumulator state, with the high part signed
    for (int high = -128; high < 128; high++) begin
      for (int middle_carry = 0; middle_carry < 3; middle_carry++) begin
        for (int middle = 0; middle < 512; middle++) begin
          for (int low_carry = 0; low_carry < 2; low_carry++)
            check_error(high, middle_carry, middle, low_carry);
        end
      end
    end

    // Taps and steps at and around every saturation bound, then random ones
    for (int tap_value = -32768; tap_value < 32768; tap_value += 127) begin
      for (int offset = -3; offset <= 3; offset++) begin
        for (int round = 0; round < 2; round++) begin
          check_tap(tap_value, 32767 - tap_value + offset, round);
          check_tap(tap_value, -32768 - tap_value + offset, round);
        end
      end
    end
    for (int round = 0; round < 2; round++) begin
      check_tap(32767, 65535, round);
      check_tap(-32768, -65536, round);
      check_tap(-32768, 65535, round);
      check_tap(32767, -65536, round);
    end
    for (int trial = 0; trial < 200000; trial++)
      check_tap($signed(16'($urandom)), $signed(17'($urandom)), $urandom_range(0, 1));

    $display("lane_channel_tb: error states %0d (saturated %0d), tap sums %0d (saturated %0d)", error_checks,
             error_saturated, tap_checks, tap_saturated);
    if (mismatches == 0)
      $display("LANES PASS: lane_channel stages");
    else
      $display("LANES FAIL: lane_channel stages, %0d mismatches", mismatches);
    $finish;
  end

endmodule
