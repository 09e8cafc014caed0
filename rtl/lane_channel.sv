// One channel of a lane: the filter's multiply-accumulate, the error and the tap update.
// A 16 x 12 multiplier serves both passes. In the filter pass the accumulator starts
// at 2^14 - x * 2^15 and takes the sixteen products w * h, so it ends at y - x and the
// error stage only negates and saturates it. In the update pass the product e * h is
// shifted by mu and rounded into the tap.

module lane_channel (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] tap,
  input  logic [11:0] ref_value,
  input  logic [11:0] sample,
  input  logic        update_select,
  input  logic [3:0]  shift,
  input  logic        accumulate_init,
  input  logic        accumulate,
  input  logic        error_load,
  output logic [11:0] error,
  output logic [15:0] tap_next
);

  logic [15:0] multiplicand;
  logic [27:0] partial_sum;
  logic [27:0] partial_carry;
  logic [27:0] sum_q;
  logic [27:0] carry_q;
  logic [19:0] product_low;
  logic [8:0]  product_high;
  logic [27:0] product_q;
  logic        product_carry_q;
  logic [15:0] low_sum;
  logic [10:0] middle_sum;
  logic [14:0] acc_low_q;
  logic        acc_low_carry_q;
  logic [8:0]  acc_middle_q;
  logic [1:0]  acc_middle_carry_q;
  logic        acc_middle_zero_q;
  logic [7:0]  acc_high_q;
  logic [8:0]  error_middle;
  logic        error_middle_carry;
  logic [2:0]  error_high;
  logic signed [7:0] high_inverted;
  logic        error_in_range;
  logic [11:0] error_q;
  logic [4:0]  product_top;
  logic [23:0] shifted;
  logic [16:0] step_clamped;
  logic [16:0] step_q;
  logic        round_q;
  logic [15:0] tap_low_sum;
  logic [2:0]  tap_high_part;
  logic        saturate_high;
  logic        saturate_low;

  // Kogge-Stone adder, for the adds that end a stage. Yosys builds a Brent-Kung
  // tree for +, whose carry path is about twice as deep.
  function automatic logic [31:0] prefix_sum(input logic [31:0] a, input logic [31:0] b, input logic carry_in);
    logic [31:0] propagate;
    logic [31:0] group_generate;
    logic [31:0] group_propagate;

    propagate = a ^ b;
    group_generate = a & b;
    group_generate[0] = group_generate[0] | (propagate[0] & carry_in);
    group_propagate = propagate;

    for (int distance = 1; distance < 32; distance = 2 * distance) begin
      group_generate = group_generate | (group_propagate & (group_generate << distance));
      group_propagate = group_propagate & ((group_propagate << distance) | ((32'd1 << distance) - 32'd1));
    end

    return propagate ^ {group_generate[30:0], carry_in};
  endfunction

  // stage 1: partial products and carry-save tree
  assign multiplicand = update_select ? {{4{error_q[11]}}, error_q} : tap;

  lane_multiplier u_multiplier (
    .multiplicand (multiplicand),
    .multiplier   (ref_value),
    .sum          (partial_sum),
    .carry        (partial_carry)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_q <= '0;
      carry_q <= '0;
    end else begin
      sum_q <= partial_sum;
      carry_q <= partial_carry;
    end
  end

  // stage 2: final add, cut at bit 19
  // The carry out of the low part is not added here. It waits beside the product
  // in product_carry_q, so the product is product_q + product_carry_q * 2^19.
  assign product_low = 20'(prefix_sum(32'(sum_q[18:0]), 32'(carry_q[18:0]), 1'b0));
  assign product_high = sum_q[27:19] + carry_q[27:19];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_q <= '0;
      product_carry_q <= 1'b0;
    end else begin
      product_q <= {product_high, product_low[18:0]};
      product_carry_q <= product_low[19];
    end
  end

  // stage 3: accumulate
  // The accumulator is cut at bits 15 and 24, and each part's carry out goes into
  // the next part with the next product. The middle part also takes the product's
  // waiting carry at its bit 4, so it can carry two. The start value -x * 2^15 is
  // held as ~x * 2^15 with a waiting carry of one at bit 15.
  assign low_sum = 16'(prefix_sum(32'(acc_low_q), 32'(product_q[14:0]), 1'b0));
  assign middle_sum = 11'(acc_middle_q) + 11'(product_q[23:15]) + 11'(acc_low_carry_q) + (11'(product_carry_q) << 4);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_low_q <= '0;
      acc_low_carry_q <= 1'b0;
      acc_middle_q <= '0;
      acc_middle_carry_q <= '0;
      acc_middle_zero_q <= 1'b1;
      acc_high_q <= '0;
    end else if (accumulate_init) begin
      acc_low_q <= 15'h4000;
      acc_low_carry_q <= 1'b1;
      acc_middle_q <= ~sample[8:0];
      acc_middle_carry_q <= '0;
      acc_middle_zero_q <= (sample[8:0] == 9'h1ff);
      acc_high_q <= {{5{~sample[11]}}, ~sample[11:9]};
    end else if (accumulate) begin
      acc_low_q <= low_sum[14:0];
      acc_low_carry_q <= low_sum[15];
      acc_middle_q <= middle_sum[8:0];
      acc_middle_carry_q <= middle_sum[10:9];
      acc_middle_zero_q <= (middle_sum[8:0] == 9'h000);
      acc_high_q <= acc_high_q + {{4{product_q[27]}}, product_q[27:24]} + 8'(acc_middle_carry_q);
    end
  end

  // error e = sat_12(x - y)
  // The accumulator's bits from 15 up hold y - x with two carries still waiting,
  // and x - y = ~(y - x) + 1. The low carry reaches the high part only through a
  // middle part of zero, which acc_middle_zero_q gives without an add. The range
  // is checked on ~acc_high_q alone, with the bounds moved by the carries, so the
  // saturation does not wait for the 3-bit add.
  assign error_middle = ~acc_middle_q + 9'(!acc_low_carry_q);
  assign error_middle_carry = !acc_low_carry_q && acc_middle_zero_q;
  assign error_high = 3'(~acc_high_q) + 3'(error_middle_carry) - 3'(acc_middle_carry_q);
  assign high_inverted = ~acc_high_q;

  always_comb begin
    case ({acc_middle_carry_q, error_middle_carry})
      3'b001: error_in_range = (high_inverted >= -8'sd5) && (high_inverted <= 8'sd2);
      3'b010: error_in_range = (high_inverted >= -8'sd3) && (high_inverted <= 8'sd4);
      3'b100: error_in_range = (high_inverted >= -8'sd2) && (high_inverted <= 8'sd5);
      3'b101: error_in_range = (high_inverted >= -8'sd3) && (high_inverted <= 8'sd4);
      default: error_in_range = (high_inverted >= -8'sd4) && (high_inverted <= 8'sd3);
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_q <= '0;
    end else if (error_load) begin
      if (error_in_range) begin
        error_q <= {error_high, error_middle};
      end else if (acc_high_q[7]) begin
        error_q <= 12'h7ff;
      end else begin
        error_q <= 12'h800;
      end
    end
  end

  assign error = error_q;

  // update stage 3: shift by mu - 1
  // The product's waiting carry goes into bits 19 to 23 first. (e * h) >>> mu is
  // shifted[23:1] and rounding adds shifted[0]. The step is clamped to 17 bits,
  // which leaves the saturated tap unchanged.
  assign product_top = product_q[23:19] + 5'(product_carry_q);
  assign shifted = $signed({product_top, product_q[18:0]}) >>> shift;

  always_comb begin
    if (shifted[23] && !(&shifted[22:17])) begin
      step_clamped = 17'h10000;
    end else if (!shifted[23] && (|shifted[22:17])) begin
      step_clamped = 17'h0ffff;
    end else begin
      step_clamped = shifted[17:1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_q <= '0;
      round_q <= 1'b0;
    end else begin
      step_q <= step_clamped;
      round_q <= shifted[0];
    end
  end

  // update stage 4: sat_16(w + d)
  // Bits 17 to 15 of the sum are tap_high_part plus the carry into bit 15, and the
  // tap saturates unless they come to 0 or -1. tap_high_part is known early, so
  // the carry decides the saturation through one gate.
  assign tap_low_sum = 16'(prefix_sum(32'(tap[14:0]), 32'(step_q[14:0]), round_q));
  assign tap_high_part = {3{tap[15]}} + {step_q[16], step_q[16], step_q[15]};
  assign saturate_high = (tap_high_part == 3'b001) || (tap_high_part == 3'b000 && tap_low_sum[15]);
  assign saturate_low = (tap_high_part == 3'b101) || (tap_high_part == 3'b110 && !tap_low_sum[15]);

  always_comb begin
    if (saturate_high) begin
      tap_next = 16'h7fff;
    end else if (saturate_low) begin
      tap_next = 16'h8000;
    end else begin
      tap_next = {tap[15] ^ step_q[15] ^ tap_low_sum[15], tap_low_sum[14:0]};
    end
  end

endmodule
