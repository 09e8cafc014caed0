// I/Q integration of the eight coil channels against the sine table.
// One 12 x 8 multiplier is shared by sixteen steps per set, I then Q for
// channels 0 to 7, and each product is added into a rotating bank of sixteen
// 27-bit sums. The sum of a step is at the bank's tail in the cycle after its
// addition, scaled and saturated to 16 bits, so the caller sees a window's
// final sums as they are formed. With GATED set, the sample queue and the
// bank have their own clock gates. The noise estimator's copy is built
// without them, since its whole branch is gated already.

module iq_integrator
  import sine_table_pkg::*;
#(
  parameter bit GATED = 1'b1
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               start,
  input  logic               start_clear,
  input  logic [95:0]        samples,
  input  logic [7:0]         phase,
  output logic               sum_valid,
  output logic [3:0]         sum_step,
  output logic signed [15:0] sum
);

  // set registers
  logic [95:0] channel_queue;
  logic [7:0]  set_phase;
  logic        set_clear;
  logic        stepping;
  logic [3:0]  step;

  // The sample queue loads at a set's start and shifts at every second step.
  logic queue_enable;
  logic queue_clk;

  assign queue_enable = start || (stepping && step[0]);

  if (GATED) begin : g_queue
    clock_gate u_queue_gate (
      .clk         (clk),
      .enable      (!rst_n || queue_enable),
      .test_enable (scan_en),
      .gclk        (queue_clk)
    );
  end else begin : g_queue
    assign queue_clk = clk;
  end

  always_ff @(posedge queue_clk or negedge rst_n) begin
    if (!rst_n) begin
      channel_queue <= '0;
      set_phase <= '0;
      set_clear <= 1'b0;
    end else if (start) begin
      channel_queue <= samples;
      set_phase <= phase;
      set_clear <= start_clear;
    end else if (GATED || queue_enable) begin
      channel_queue <= {12'd0, channel_queue[95:12]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stepping <= 1'b0;
      step <= '0;
    end else if (start) begin
      stepping <= 1'b1;
      step <= '0;
    end else if (stepping) begin
      step <= step + 4'd1;
      if (step == 4'd15) begin
        stepping <= 1'b0;
      end
    end
  end

  // Operands: cos8 for I, sin8 for Q. The table value is registered as its
  // four radix-4 Booth digits, -2 t[2k+1] + t[2k] + t[2k-1], each as one,
  // two and negative, so that the product stage only selects and adds.
  logic [7:0]         table_phase;
  logic [8:0]         trig_extended;
  logic [3:0]         digit_one;
  logic [3:0]         digit_two;
  logic               operand_valid;
  logic signed [11:0] operand_sample;
  logic [3:0]         operand_one;
  logic [3:0]         operand_two;
  logic [3:0]         operand_negative;

  assign table_phase = step[0] ? set_phase : set_phase + 8'd64;
  assign trig_extended = {sin8(table_phase), 1'b0};

  for (genvar digit = 0; digit < 4; digit++) begin : g_digit
    logic [2:0] bits;

    assign bits = trig_extended[2 * digit +: 3];
    assign digit_one[digit] = bits[1] ^ bits[0];
    assign digit_two[digit] = bits == 3'b100 || bits == 3'b011;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      operand_sample <= '0;
      operand_one <= '0;
      operand_two <= '0;
      operand_negative <= '0;
    end else begin
      operand_valid <= stepping;
      operand_sample <= channel_queue[11:0];
      operand_one <= digit_one;
      operand_two <= digit_two;
      operand_negative <= {trig_extended[8], trig_extended[6], trig_extended[4], trig_extended[2]};
    end
  end

  // Product of the sample and two digits, d0 + 4 d1. A negative row is
  // inverted and its one added at the row's lowest bit.
  function automatic logic signed [15:0] digit_pair(input logic signed [11:0] sample, input logic [1:0] one,
                                                    input logic [1:0] two, input logic [1:0] negative);
    logic signed [12:0] row [2];

    for (int index = 0; index < 2; index++) begin
      row[index] = one[index] ? 13'(sample) : two[index] ? {sample, 1'b0} : 13'sd0;
      row[index] = negative[index] ? ~row[index] : row[index];
    end
    return 16'(row[0]) + (16'(row[1]) <<< 2) + {13'd0, negative[1], 1'b0, negative[0]};
  endfunction

  // partial products of the upper and lower digit pairs
  logic               product_valid;
  logic signed [15:0] product_high;
  logic signed [15:0] product_low;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_high <= '0;
      product_low <= '0;
    end else begin
      product_valid <= operand_valid;
      product_high <= digit_pair(operand_sample, operand_one[3:2], operand_two[3:2], operand_negative[3:2]);
      product_low <= digit_pair(operand_sample, operand_one[1:0], operand_two[1:0], operand_negative[1:0]);
    end
  end

  // full product
  logic               term_valid;
  logic signed [19:0] term;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
      term <= '0;
    end else begin
      term_valid <= product_valid;
      term <= {product_high, 4'd0} + {{4{product_low[15]}}, product_low};
    end
  end

  // Accumulate into the rotating bank. Each entry keeps its sum in carry-save
  // form, the upper 14 bits and the lower 13 bits with the carry between them
  // held back until the entry's next addition, so that no carry runs through
  // all 27 bits in one cycle.
  logic [13:0] bank_high [16];
  logic        bank_carry [16];
  logic [12:0] bank_low [16];
  logic [13:0] high_addend;
  logic        carry_addend;
  logic [12:0] low_addend;
  logic [13:0] low_sum;
  logic [13:0] high_sum;

  assign high_addend = set_clear ? 14'd0 : bank_high[0];
  assign carry_addend = set_clear ? 1'b0 : bank_carry[0];
  assign low_addend = set_clear ? 13'd0 : bank_low[0];
  assign low_sum = {1'b0, low_addend} + {1'b0, term[12:0]};
  assign high_sum = high_addend + {{7{term[19]}}, term[19:13]} + {13'd0, carry_addend};

  logic bank_clk;

  if (GATED) begin : g_bank
    clock_gate u_bank_gate (
      .clk         (clk),
      .enable      (!rst_n || term_valid),
      .test_enable (scan_en),
      .gclk        (bank_clk)
    );
  end else begin : g_bank
    assign bank_clk = clk;
  end

  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int entry = 0; entry < 16; entry++) begin
        bank_high[entry] <= '0;
        bank_carry[entry] <= 1'b0;
        bank_low[entry] <= '0;
      end
      sum_step <= 4'd15;
    end else if (GATED || term_valid) begin
      for (int entry = 0; entry < 15; entry++) begin
        bank_high[entry] <= bank_high[entry + 1];
        bank_carry[entry] <= bank_carry[entry + 1];
        bank_low[entry] <= bank_low[entry + 1];
      end
      bank_high[15] <= high_sum;
      bank_carry[15] <= low_sum[13];
      bank_low[15] <= low_sum[12:0];
      sum_step <= sum_step + 4'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= term_valid;
    end
  end

  // resolve the tail's carry, scale by 1/64 and saturate
  logic [13:0]        tail_high;
  logic signed [20:0] scaled;

  assign tail_high = bank_high[15] + {13'd0, bank_carry[15]};
  assign scaled = {tail_high, bank_low[15][12:6]};
  assign sum = (scaled[20:15] == {6{scaled[15]}}) ? scaled[15:0] : {scaled[20], {15{~scaled[20]}}};

endmodule
