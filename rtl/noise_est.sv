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

  // The gate also opens for the single cycle of every set, so that a set
  // outside an idle window can clear the sums, and while an SRAM access is
  // still to be clocked. It is open in reset so that the synchronously reset
  // table port is cleared.
  assign gate_enable = !rst_n || clear_active || clean_valid || window_open || update_pending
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
  logic        magnitude_valid;
  logic        magnitude_q;
  logic [15:0] magnitude;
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
  logic [16:0] power;
  logic [31:0] power_sum;

  assign power_sum = {1'b0, square_i} + {1'b0, square};

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_held_valid <= 1'b0;
      sum_held_q <= 1'b0;
      sum_held <= '0;
      magnitude_valid <= 1'b0;
      magnitude_q <= 1'b0;
      magnitude <= '0;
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
      power <= '0;
    end else begin
      sum_held_valid <= sum_valid && window_end;
      sum_held_q <= sum_step[0];
      sum_held <= sum;

      magnitude_valid <= sum_held_valid;
      magnitude_q <= sum_held_q;
      magnitude <= sum_held[15] ? 16'(-sum_held) : sum_held;

      partial_valid <= magnitude_valid;
      partial_q <= magnitude_q;
      partial_high <= magnitude[15:8] * magnitude[15:8];
      partial_cross <= magnitude[15:8] * magnitude[7:0];
      partial_low <= magnitude[7:0] * magnitude[7:0];

      square_valid <= partial_valid;
      square_q <= partial_q;
      square <= {partial_high, 16'd0} + {6'd0, partial_cross, 9'd0} + {15'd0, partial_low};

      if (square_valid && !square_q) begin
        square_i <= square;
      end
      power_valid <= square_valid && square_q;
      power <= power_sum[31:15];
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
  logic [16:0] bin_sum [4];
  logic [63:0] word_new;

  assign update_read = magnitude_valid && magnitude_q;
  assign ring_issue = noise_read_req && !update_pending && !update_start && !ring_reading && !ring_clearing
                   && !noise_read_done && !clear_active;

  // every field is summed in parallel to keep the bin select out of the adder path
  for (genvar field = 0; field < 4; field++) begin : g_field
    assign bin_sum[field] = {1'b0, table_word[16 * field +: 16]} + power;
    assign word_new[16 * field +: 16] = (set_bin[1:0] != 2'(field)) ? table_word[16 * field +: 16]
                                      : bin_sum[field][16] ? 16'hFFFF
                                      : bin_sum[field][15:0];
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      table_enable <= 1'b0;
      table_write <= 1'b0;
      table_addr <= '0;
      table_wdata <= '0;
    end else if (clear_active) begin
      table_enable <= 1'b1;
      table_write <= 1'b1;
      table_addr <= clear_addr;
      table_wdata <= '0;
    end else if (power_valid) begin
      table_enable <= 1'b1;
      table_write <= 1'b1;
      table_addr <= {set_group, write_channel, set_bin[2]};
      table_wdata <= word_new;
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
      table_wdata <= '0;
    end else begin
      table_enable <= 1'b0;
      table_write <= 1'b0;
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
      update_pending <= 1'b0;
      read_channel <= '0;
      write_channel <= '0;
      ring_reading <= 1'b0;
      ring_clearing <= 1'b0;
      noise_read_done <= 1'b0;
    end else begin
      table_word <= table_rdata;
      if (update_start) begin
        update_pending <= 1'b1;
      end else if (power_valid && write_channel == 3'd7) begin
        update_pending <= 1'b0;
      end
      if (update_read) begin
        read_channel <= read_channel + 3'd1;
      end
      if (power_valid) begin
        write_channel <= write_channel + 3'd1;
      end
      ring_reading <= ring_issue;
      ring_clearing <= ring_reading;
      noise_read_done <= ring_clearing;
    end
  end

endmodule
