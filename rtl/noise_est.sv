// Noise estimator: power in eight frequency bins per coil.
// Each idle set is integrated in I and Q against bin scan mod 8. At the idle
// window end every channel's power is added with saturation into its 16-bit
// bin by a read-modify-write of the noise table. The ring reads a word and
// clears it. The unit runs on its own gated clock.

module noise_est
  import sonora_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // cleaned sets
  input  logic        clean_valid,
  input  logic [95:0] clean_samples,
  input  tag_t        clean_tag,

  // memory clear
  input  logic        clear_active,
  input  logic [7:0]  clear_addr,

  // table access
  input  logic        noise_read_req,
  input  logic [7:0]  noise_read_addr,
  output logic        noise_read_done,
  output logic [63:0] noise_read_data
);

  // clock gate
  logic idle_set;
  logic update_start;
  logic window_open;
  logic update_pending;
  logic table_enable;
  logic gate_enable;
  logic gated_clk;

  assign idle_set = clean_valid && clean_tag.window == WINDOW_IDLE;
  assign update_start = idle_set && clean_tag.last;

  // The gate's reset term is a local copy of the reset, released one edge
  // after it on the free-running clock, because the reset tree reaches this
  // gate too late for its early clock. clear_active holds the gate open in
  // that edge, so the gate passes the same edges as with the reset itself.
  logic reset_released;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_released <= 1'b0;
    end else begin
      reset_released <= 1'b1;
    end
  end

  // The gate also opens for the single cycle of every set, so that a set
  // outside an idle window can clear the sums, and while an SRAM access is
  // still to be clocked. It is open in reset so that the synchronously reset
  // table port is cleared.
  assign gate_enable = !reset_released || clear_active || clean_valid || window_open || update_pending
                    || table_enable || noise_read_req;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gclk        (gated_clk)
  );

  // idle set registers
  logic       sums_clear;
  logic       window_end;
  logic [3:0] set_group;
  logic [2:0] set_bin;
  logic [7:0] bin_step;
  logic [7:0] bin_phase;

  // bin steps 24, 28, ..., 52 for bins 0 to 7
  assign bin_step = 8'd24 + {3'd0, clean_tag.scan, 2'd0};
  assign bin_phase = 8'(clean_tag.index * bin_step);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      sums_clear <= 1'b1;
      window_open <= 1'b0;
      window_end <= 1'b0;
      set_group <= '0;
      set_bin <= '0;
    end else begin
      if (clean_valid) begin
        sums_clear <= clean_tag.window != WINDOW_IDLE;
        window_open <= clean_tag.window == WINDOW_IDLE && !clean_tag.last;
      end
      if (idle_set) begin
        window_end <= clean_tag.last;
        set_group <= clean_tag.group;
        set_bin <= clean_tag.scan;
      end
    end
  end

  // I/Q integration
  logic               sum_valid;
  logic [3:0]         sum_step;
  logic signed [15:0] sum;

  iq_integrator #(
    .GATED (1'b0)
  ) u_iq (
    .clk         (gated_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .start       (idle_set),
    .start_clear (sums_clear),
    .samples     (clean_samples),
    .phase       (bin_phase),
    .sum_valid   (sum_valid),
    .sum_step    (sum_step),
    .sum         (sum)
  );

  // power pipeline: sum, magnitude, partial squares, square, I^2 + Q^2
  logic        sum_held_valid;
  logic        sum_held_q;
  logic [15:0] sum_held;
  logic [15:0] sum_magnitude;
  logic        magnitude_valid;
  logic        magnitude_q;
  logic [15:0] magnitude;
  logic [9:0]  high_triple;
  logic [9:0]  low_triple;
  logic        partial_valid;
  logic        partial_q;
  logic [14:0] partial_high;
  logic [15:0] partial_cross;
  logic [15:0] partial_low;
  logic        square_valid;
  logic        square_q;
  logic [30:0] square;
  logic [30:0] square_i;
  logic        power_valid;
  logic [15:0] lower_sum;
  logic [16:0] power_high;
  logic        power_carry;

  // The power's two halves are added apart, and the carry between them is
  // added with the bin's lower byte.
  assign lower_sum = {1'b0, square_i[14:0]} + {1'b0, square[14:0]};

  assign sum_magnitude = sum_held[15] ? 16'(-sum_held) : sum_held;

  // The squares are formed in radix 4 from rows of 0, 1, 2 or 3 times a
  // byte, with the triples taken a stage earlier, so that no digit needs
  // recoding.
  function automatic logic [9:0] multiple(input logic [7:0] value, input logic [9:0] triple,
                                          input logic [1:0] digit);
    case (digit)
      2'd0: return 10'd0;
      2'd1: return {2'b00, value};
      2'd2: return {1'b0, value, 1'b0};
      default: return triple;
    endcase
  endfunction

  // Four rows go through two levels of full adders, and the last add is
  // split at the byte, with the upper byte formed for both carries.
  function automatic logic [15:0] product(input logic [7:0] value, input logic [9:0] triple,
                                          input logic [7:0] multiplier);
    logic [15:0] row [4];
    logic [15:0] first_sum;
    logic [15:0] first_carry;
    logic [15:0] second_sum;
    logic [15:0] second_carry;
    logic [8:0]  lower;
    logic [7:0]  upper;
    logic [7:0]  upper_carried;

    for (int digit = 0; digit < 4; digit++) begin
      row[digit] = {6'd0, multiple(value, triple, multiplier[2 * digit +: 2])} << (2 * digit);
    end

    first_sum = row[0] ^ row[1] ^ row[2];
    first_carry = ((row[0] & row[1]) | (row[0] & row[2]) | (row[1] & row[2])) << 1;
    second_sum = first_sum ^ first_carry ^ row[3];
    second_carry = ((first_sum & first_carry) | (first_sum & row[3]) | (first_carry & row[3])) << 1;

    lower = {1'b0, second_sum[7:0]} + {1'b0, second_carry[7:0]};
    upper = second_sum[15:8] + second_carry[15:8];
    upper_carried = second_sum[15:8] + second_carry[15:8] + 8'd1;
    return {lower[8] ? upper_carried : upper, lower[7:0]};
  endfunction

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_held_valid <= 1'b0;
      sum_held_q <= 1'b0;
      sum_held <= '0;
      magnitude_valid <= 1'b0;
      magnitude_q <= 1'b0;
      magnitude <= '0;
      high_triple <= '0;
      low_triple <= '0;
      partial_valid <= 1'b0;
      partial_q <= 1'b0;
      partial_high <= '0;
      partial_cross <= '0;
      partial_low <= '0;
      square_valid <= 1'b0;
      square_q <= 1'b0;
      square <= '0;
      square_i <= '0;
      power_valid <= 1'b0;
      power_high <= '0;
      power_carry <= 1'b0;
    end else begin
      sum_held_valid <= sum_valid && window_end;
      sum_held_q <= sum_step[0];
      sum_held <= sum;

      magnitude_valid <= sum_held_valid;
      magnitude_q <= sum_held_q;
      magnitude <= sum_magnitude;
      high_triple <= {2'b00, sum_magnitude[15:8]} + {1'b0, sum_magnitude[15:8], 1'b0};
      low_triple <= {2'b00, sum_magnitude[7:0]} + {1'b0, sum_magnitude[7:0], 1'b0};

      partial_valid <= magnitude_valid;
      partial_q <= magnitude_q;
      partial_high <= 15'(product(magnitude[15:8], high_triple, magnitude[15:8]));
      partial_cross <= product(magnitude[15:8], high_triple, magnitude[7:0]);
      partial_low <= product(magnitude[7:0], low_triple, magnitude[7:0]);

      square_valid <= partial_valid;
      square_q <= partial_q;
      square <= {partial_high, 16'd0} + {6'd0, partial_cross, 9'd0} + {15'd0, partial_low};

      if (square_valid && !square_q) begin
        square_i <= square;
      end
      // the power is held for both steps of the bin update
      power_valid <= square_valid && square_q;
      if (square_valid && square_q) begin
        power_high <= {1'b0, square_i[30:15]} + {1'b0, square[30:15]};
        power_carry <= lower_sum[15];
      end
    end
  end

  // table port: clear, then window-end update, then ring read-clear
  logic        table_write;
  logic [7:0]  table_addr;
  logic [63:0] table_wdata;
  logic [63:0] table_rdata;
  logic [63:0] table_word;
  logic        update_read;
  logic [2:0]  read_channel;
  logic [2:0]  write_channel;
  logic        ring_issue;
  logic        ring_reading;
  logic        ring_clearing;
  logic [63:0] word_lower;
  logic [63:0] word_upper;
  logic [3:0]  field_carry;
  logic        lower_carry;
  logic        upper_valid;

  // Each bin word is read a cycle ahead of its power and stays on A_DOUT
  // through the write of the channel before, since the macro's output changes
  // only on a read. The bin is then added in two cycles, the lower byte with
  // the power's carry and then the upper byte with the saturation, and
  // written a cycle after the next channel's read, so that reads and writes
  // still alternate on the port.
  assign update_read = sum_held_valid && sum_held_q;
  assign ring_issue = noise_read_req && !update_pending && !update_start && !ring_reading && !ring_clearing
                   && !noise_read_done && !clear_active;

  // every field is summed in parallel to keep the bin select out of the adder path
  for (genvar field = 0; field < 4; field++) begin : g_field
    logic [15:0] bin;
    logic [8:0]  lower;
    logic [15:0] half_done;
    logic [9:0]  upper;

    assign bin = table_word[16 * field +: 16];
    assign lower = {1'b0, bin[7:0]} + {1'b0, power_high[7:0]} + {8'd0, power_carry};
    assign field_carry[field] = lower[8];
    assign word_lower[16 * field +: 16] = (set_bin[1:0] != 2'(field)) ? bin : {bin[15:8], lower[7:0]};

    assign half_done = table_wdata[16 * field +: 16];
    assign upper = {2'b00, half_done[15:8]} + {1'b0, power_high[16:8]} + {9'd0, lower_carry};
    assign word_upper[16 * field +: 16] = (set_bin[1:0] != 2'(field)) ? half_done
                                        : (upper[9:8] != 2'b00) ? 16'hFFFF
                                        : {upper[7:0], half_done[7:0]};
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      table_enable <= 1'b0;
      table_write <= 1'b0;
      table_addr <= '0;
    end else if (clear_active) begin
      table_enable <= 1'b1;
      table_write <= 1'b1;
      table_addr <= clear_addr;
    end else if (upper_valid) begin
      table_enable <= 1'b1;
      table_write <= 1'b1;
      table_addr <= {set_group, write_channel, set_bin[2]};
    end else if (update_read) begin
      table_enable <= 1'b1;
      table_write <= 1'b0;
      table_addr <= {set_group, read_channel, set_bin[2]};
    end else if (ring_issue) begin
      table_enable <= 1'b1;
      table_write <= 1'b0;
      table_addr <= noise_read_addr;
    end else if (ring_reading) begin
      table_enable <= 1'b1;
      table_write <= 1'b1;
    end else begin
      table_enable <= 1'b0;
      table_write <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      table_wdata <= '0;
    end else if (clear_active || ring_reading) begin
      table_wdata <= '0;
    end else if (power_valid) begin
      table_wdata <= word_lower;
    end else if (upper_valid) begin
      table_wdata <= word_upper;
    end
  end

  assign noise_read_data = table_word;

  sram_1p_256x64 u_table (
    .clk    (gated_clk),
    .enable (table_enable),
    .write  (table_write),
    .addr   (table_addr),
    .wdata  (table_wdata),
    .rdata  (table_rdata)
  );

  // update and ring sequencing
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      table_word <= '0;
      lower_carry <= 1'b0;
      upper_valid <= 1'b0;
      update_pending <= 1'b0;
      read_channel <= '0;
      write_channel <= '0;
      ring_reading <= 1'b0;
      ring_clearing <= 1'b0;
      noise_read_done <= 1'b0;
    end else begin
      table_word <= table_rdata;
      upper_valid <= power_valid;
      if (power_valid) begin
        lower_carry <= field_carry[set_bin[1:0]];
      end
      if (update_start) begin
        update_pending <= 1'b1;
      end else if (upper_valid && write_channel == 3'd7) begin
        update_pending <= 1'b0;
      end
      if (update_read) begin
        read_channel <= read_channel + 3'd1;
      end
      if (upper_valid) begin
        write_channel <= write_channel + 3'd1;
      end
      ring_reading <= ring_issue;
      ring_clearing <= ring_reading;
      noise_read_done <= ring_clearing;
    end
  end

endmodule
