// Radix-4 Booth partial products and carry-save tree of a 16 x 12 signed multiply.
// The product is sum + carry modulo 2^28, so the final add is left to the next stage.
// Each Booth row carries its sign as {1, ~s} above bit 16, and row 0 takes the
// constant ones of all rows, which removes the sign extension.

module lane_multiplier (
  input  logic [15:0] multiplicand,
  input  logic [11:0] multiplier,
  output logic [27:0] sum,
  output logic [27:0] carry
);

  localparam int N_DIGITS = 6;

  logic [12:0] multiplier_bits;
  logic [N_DIGITS-1:0] select_one;
  logic [N_DIGITS-1:0] select_two;
  logic [N_DIGITS-1:0] negate;
  logic [16:0] magnitude [N_DIGITS];
  logic [16:0] partial [N_DIGITS];
  logic [27:0] row [N_DIGITS+1];

  // Booth digits
  assign multiplier_bits = {multiplier, 1'b0};

  always_comb begin
    for (int i = 0; i < N_DIGITS; i++) begin
      select_one[i] = multiplier_bits[2*i+1] ^ multiplier_bits[2*i];
      select_two[i] = (multiplier_bits[2*i+2] & ~multiplier_bits[2*i+1] & ~multiplier_bits[2*i])
                    | (~multiplier_bits[2*i+2] & multiplier_bits[2*i+1] & multiplier_bits[2*i]);
      negate[i] = multiplier_bits[2*i+2];
    end
  end

  // partial products, inverted when negative
  always_comb begin
    for (int i = 0; i < N_DIGITS; i++) begin
      magnitude[i] = ({17{select_one[i]}} & {multiplicand[15], multiplicand})
                   | ({17{select_two[i]}} & {multiplicand, 1'b0});
      partial[i] = magnitude[i] ^ {17{negate[i]}};
    end
  end

  // rows with sign handling; the +1 of a negative row sits below the next row
  always_comb begin
    row[0] = {9'b101010101, ~partial[0][16], partial[0][16], partial[0][16], partial[0][15:0]};
    for (int i = 1; i < N_DIGITS; i++) begin
      row[i] = 28'({~partial[i][16], partial[i][15:0], 1'b0, negate[i-1]}) << (2 * i - 2);
    end
    row[N_DIGITS] = 28'(negate[N_DIGITS-1]) << (2 * N_DIGITS - 2);
  end

  // carry-save tree, seven rows to two
  logic [27:0] sum_1a;
  logic [27:0] carry_1a;
  logic [27:0] sum_1b;
  logic [27:0] carry_1b;
  logic [27:0] sum_2;
  logic [27:0] carry_2;
  logic [27:0] sum_3;
  logic [27:0] carry_3;

  assign sum_1a = row[0] ^ row[1] ^ row[2];
  assign carry_1a = {(row[0][26:0] & row[1][26:0]) | (row[0][26:0] & row[2][26:0]) | (row[1][26:0] & row[2][26:0]), 1'b0};
  assign sum_1b = row[3] ^ row[4] ^ row[5];
  assign carry_1b = {(row[3][26:0] & row[4][26:0]) | (row[3][26:0] & row[5][26:0]) | (row[4][26:0] & row[5][26:0]), 1'b0};

  assign sum_2 = sum_1a ^ carry_1a ^ sum_1b;
  assign carry_2 = {(sum_1a[26:0] & carry_1a[26:0]) | (sum_1a[26:0] & sum_1b[26:0]) | (carry_1a[26:0] & sum_1b[26:0]), 1'b0};

  assign sum_3 = sum_2 ^ carry_2 ^ carry_1b;
  assign carry_3 = {(sum_2[26:0] & carry_2[26:0]) | (sum_2[26:0] & carry_1b[26:0]) | (carry_2[26:0] & carry_1b[26:0]), 1'b0};

  assign sum = sum_3 ^ carry_3 ^ row[N_DIGITS];
  assign carry = {(sum_3[26:0] & carry_3[26:0]) | (sum_3[26:0] & row[N_DIGITS][26:0]) | (carry_3[26:0] & row[N_DIGITS][26:0]), 1'b0};

endmodule
