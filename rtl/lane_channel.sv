// Datapath of one lane channel: filter multiply-accumulate, error and tap update.
// One 16 x 12 multiplier serves both passes. In the filter pass it multiplies the
// tap by the reference and the product is accumulated, in the update pass it
// multiplies the error by the reference and the product is rounded into the tap.
// Every stage holds at most one carry-propagate add, because a 32-bit add alone
// takes most of a cycle at the slow corner.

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
  logic [27:0] product_q;
  logic [15:0] acc_low_sum;
  logic [14:0] acc_low_q;
  logic        acc_carry_q;
  logic [16:0] acc_high_q;
  logic [17:0] difference;
  logic [11:0] error_q;
  logic [23:0] shifted;
  logic [16:0] step_clamped;
  logic [16:0] step_q;
  logic        round_q;
  logic [17:0] tap_sum;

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

  // stage 2: final add
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_q <= '0;
    end else begin
      product_q <= sum_q + carry_q;
    end
  end

  // stage 3: accumulate
  // The accumulator is split at bit 15 and the carry between the halves is added
  // one product later. It starts at 2^14, so y = acc >>> 15 = acc_high + acc_carry.
  assign acc_low_sum = {1'b0, acc_low_q} + {1'b0, product_q[14:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_low_q <= '0;
      acc_carry_q <= 1'b0;
      acc_high_q <= '0;
    end else if (accumulate_init) begin
      acc_low_q <= 15'h4000;
      acc_carry_q <= 1'b0;
      acc_high_q <= '0;
    end else if (accumulate) begin
      acc_low_q <= acc_low_sum[14:0];
      acc_carry_q <= acc_low_sum[15];
      acc_high_q <= acc_high_q + {{4{product_q[27]}}, product_q[27:15]} + 17'(acc_carry_q);
    end
  end

  // error e = sat_12(x - y), with x - y = x + ~acc_high + ~acc_carry
  assign difference = {{6{sample[11]}}, sample} + ~{acc_high_q[16], acc_high_q} + 18'(!acc_carry_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_q <= '0;
    end else if (error_load) begin
      if (difference[17] && !(&difference[16:11])) begin
        error_q <= 12'h800;
      end else if (!difference[17] && (|difference[16:11])) begin
        error_q <= 12'h7ff;
      end else begin
        error_q <= difference[11:0];
      end
    end
  end

  assign error = error_q;

  // update stage 3: shift by mu - 1
  // (e * h) >>> mu is shifted[23:1] and rounding adds shifted[0]. The step is clamped
  // to 17 bits, which leaves the saturated tap unchanged.
  assign shifted = $signed(product_q[23:0]) >>> shift;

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

  // update stage 4: tap plus rounded step, saturated
  assign tap_sum = {{2{tap[15]}}, tap} + {step_q[16], step_q} + 18'(round_q);

  always_comb begin
    if (tap_sum[17] && !(&tap_sum[16:15])) begin
      tap_next = 16'h8000;
    end else if (!tap_sum[17] && (|tap_sum[16:15])) begin
      tap_next = 16'h7fff;
    end else begin
      tap_next = tap_sum[15:0];
    end
  end

endmodule
