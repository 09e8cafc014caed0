// Non-restoring divider for the centroid offset, one quotient bit a cycle

module centroid_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [16:0] dividend,
  input  logic [18:0] divisor,
  output logic        done,
  output logic [7:0]  quotient
);

  // The quotient is floor(dividend * 256 / divisor). It needs only eight bits
  // because the dividend never exceeds half the divisor.
  //
  // The partial remainder is left negative after a step that overshoots,
  // and the next step adds the divisor instead of subtracting it. Its sign
  // is a register, so it selects between the sum and the difference, both
  // formed at once, and no adder result selects anything. The quotient bits
  // are those of restoring division, one for each step that ends at zero or
  // above.
  logic [19:0] remainder;
  logic [18:0] set_divisor;
  logic [2:0]  count;
  logic        busy;
  logic [20:0] doubled;
  logic [20:0] added;
  logic [20:0] subtracted;
  logic [19:0] next_remainder;

  // Each add is split after bit 9, with the upper part formed for both
  // carries, so that no carry runs through all 21 bits.
  function automatic logic [20:0] split_add(input logic [20:0] first, input logic [20:0] second,
                                            input logic carry_in);
    logic [10:0] lower;
    logic [10:0] upper;
    logic [10:0] upper_carried;

    lower = {1'b0, first[9:0]} + {1'b0, second[9:0]} + {10'd0, carry_in};
    upper = first[20:10] + second[20:10];
    upper_carried = first[20:10] + second[20:10] + 11'd1;
    return {lower[10] ? upper_carried : upper, lower[9:0]};
  endfunction

  assign doubled = {remainder, 1'b0};
  assign added = split_add(doubled, {2'b00, set_divisor}, 1'b0);
  assign subtracted = split_add(doubled, ~{2'b00, set_divisor}, 1'b1);
  assign next_remainder = remainder[19] ? added[19:0] : subtracted[19:0];

  logic divide_clk;

  clock_gate u_divide_gate (
    .clk         (clk),
    .enable      (!rst_n || start || busy),
    .test_enable (scan_en),
    .gclk        (divide_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= busy && count == 3'd7;
    end
  end

  always_ff @(posedge divide_clk or negedge rst_n) begin
    if (!rst_n) begin
      remainder <= '0;
      set_divisor <= '0;
      count <= '0;
      busy <= 1'b0;
      quotient <= '0;
    end else if (start) begin
      remainder <= {3'b000, dividend};
      set_divisor <= divisor;
      count <= '0;
      busy <= 1'b1;
    end else begin
      count <= count + 3'd1;
      if (count == 3'd7) begin
        busy <= 1'b0;
      end
      remainder <= next_remainder;
      quotient <= {quotient[6:0], !next_remainder[19]};
    end
  end

endmodule
