// Restoring divider for the centroid offset, one quotient bit a cycle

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
  logic [18:0] remainder;
  logic [18:0] set_divisor;
  logic [2:0]  count;
  logic        busy;
  logic [19:0] shifted;
  logic [20:0] trial;

  assign shifted = {remainder, 1'b0};
  assign trial = {1'b0, shifted} - {2'b00, set_divisor};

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
      remainder <= {2'b00, dividend};
      set_divisor <= divisor;
      count <= '0;
      busy <= 1'b1;
    end else begin
      count <= count + 3'd1;
      if (count == 3'd7) begin
        busy <= 1'b0;
      end
      if (trial[20]) begin
        remainder <= shifted[18:0];
        quotient <= {quotient[6:0], 1'b0};
      end else begin
        remainder <= trial[18:0];
        quotient <= {quotient[6:0], 1'b1};
      end
    end
  end

endmodule
