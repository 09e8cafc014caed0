// Listen-window correlator with the baseline table.
// Every listen set is integrated in I and Q against the drive phase. At a
// window end each channel's 16-bit I and Q go to the baseline table in a
// calibration scan, or have the coil's baseline subtracted and become an
// amplitude in the centroid's buffer. The unit also follows the order of the
// sets to decide whether a scan is complete, keeps the two baseline valid
// flags and starts the centroid at each scan end.

module correlator
  import sonora_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // cleaned sets
  input  logic        clean_valid,
  input  logic [95:0] clean_samples,
  input  tag_t        clean_tag,

  // baseline flags and table access
  output logic [1:0]  base_valid,
  input  logic        base_read_req,
  input  logic [7:0]  base_read_addr,
  output logic        base_read_done,
  output logic [31:0] base_read_data,

  // amplitude buffer writes
  output logic        amp_write,
  output logic [7:0]  amp_write_addr,
  output logic [16:0] amp_write_data,

  // centroid start
  output logic        scan_end,
  output logic        scan_complete,
  output logic        scan_baseline_valid,
  output logic        scan_calibrate,
  output logic        scan_freq_sel,
  output logic [1:0]  scan_count
);

  // set classification
  logic listen_set;
  logic scan_start;
  logic successor;
  logic set_clean;

  assign listen_set = clean_valid && clean_tag.window == WINDOW_LISTEN;
  assign scan_start = clean_tag.group == 4'd0 && clean_tag.window == WINDOW_BURST && clean_tag.index == 8'd0;
  assign set_clean = clean_tag.window != WINDOW_STOPPED && clean_tag.discarded == 4'd0;

  // scan completeness
  logic [3:0] previous_group;
  logic [7:0] previous_index;
  logic       previous_idle_end;
  logic       complete;

  assign successor = (clean_tag.group == previous_group && {1'b0, clean_tag.index} == {1'b0, previous_index} + 9'd1)
                  || (previous_idle_end && clean_tag.group == previous_group + 4'd1 && clean_tag.index == 8'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_group <= '0;
      previous_index <= '0;
      previous_idle_end <= 1'b0;
      complete <= 1'b0;
    end else if (clean_valid) begin
      previous_group <= clean_tag.group;
      previous_index <= clean_tag.index;
      previous_idle_end <= clean_tag.window == WINDOW_IDLE && clean_tag.last;
      complete <= set_clean && (scan_start || (complete && successor));
    end
  end

  // listen set registers
  logic       sums_clear;
  logic       window_end;
  logic       set_scan_end;
  logic [3:0] set_group;
  logic       set_calibrate;
  logic       set_freq_sel;
  logic [1:0] set_scan;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sums_clear <= 1'b1;
      window_end <= 1'b0;
      set_scan_end <= 1'b0;
      set_group <= '0;
      set_calibrate <= 1'b0;
      set_freq_sel <= 1'b0;
      set_scan <= '0;
    end else begin
      if (clean_valid) begin
        sums_clear <= clean_tag.window != WINDOW_LISTEN;
      end
      if (listen_set) begin
        window_end <= clean_tag.last;
        set_scan_end <= clean_tag.last && clean_tag.group == 4'd15;
        set_group <= clean_tag.group;
        set_calibrate <= clean_tag.calibrate;
        set_freq_sel <= clean_tag.freq_sel;
        set_scan <= clean_tag.scan[1:0];
      end
    end
  end

  // I/Q integration
  logic               sum_valid;
  logic [3:0]         sum_step;
  logic signed [15:0] sum;

  iq_integrator u_iq (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .start       (listen_set),
    .start_clear (sums_clear),
    .samples     (clean_samples),
    .phase       (clean_tag.phase),
    .sum_valid   (sum_valid),
    .sum_step    (sum_step),
    .sum         (sum)
  );

  // window-end channel ready once its Q sum is out
  logic        channel_ready;
  logic        calibration_start;
  logic        calibration_pending;
  logic [15:0] held_i;

  assign channel_ready = sum_valid && sum_step[0] && window_end;
  assign calibration_start = listen_set && clean_tag.last && clean_tag.calibrate;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      calibration_pending <= 1'b0;
    end else if (calibration_start) begin
      calibration_pending <= 1'b1;
    end else if (channel_ready && sum_step == 4'd15) begin
      calibration_pending <= 1'b0;
    end
  end

  logic held_clk;

  clock_gate u_held_gate (
    .clk         (clk),
    .enable      (!rst_n || sum_valid && !sum_step[0]),
    .test_enable (scan_en),
    .gclk        (held_clk)
  );

  always_ff @(posedge held_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_i <= '0;
    end else begin
      held_i <= sum;
    end
  end

  // baseline table port, window-end channels before ring reads
  logic        base_enable;
  logic        base_write;
  logic [7:0]  base_addr;
  logic [31:0] base_wdata;
  logic [31:0] base_rdata;
  logic [31:0] base_word;
  logic        ring_issue;
  logic        ring_issued;
  logic        ring_reading;

  // A ring read waits for all calibration writes of a window end that has arrived.
  assign ring_issue = base_read_req && !channel_ready && !calibration_start && !calibration_pending
                   && !ring_issued && !ring_reading && !base_read_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      base_enable <= 1'b0;
      base_write <= 1'b0;
      base_addr <= '0;
    end else begin
      base_enable <= channel_ready || ring_issue;
      base_write <= channel_ready && set_calibrate;
      if (channel_ready) begin
        base_addr <= {set_freq_sel, set_group, sum_step[3:1]};
      end else if (ring_issue) begin
        base_addr <= base_read_addr;
      end
    end
  end

  // The write data has a synchronous reset, so its gate opens during reset.
  logic wdata_clk;

  clock_gate u_wdata_gate (
    .clk         (clk),
    .enable      (!rst_n || channel_ready),
    .test_enable (scan_en),
    .gclk        (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    if (!rst_n) begin
      base_wdata <= '0;
    end else begin
      base_wdata <= {sum, held_i};
    end
  end

  assign base_read_data = base_word;

  sram_1p_256x32 u_base (
    .clk    (clk),
    .enable (base_enable),
    .write  (base_write),
    .addr   (base_addr),
    .wdata  (base_wdata),
    .rdata  (base_rdata)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      base_word <= '0;
      ring_issued <= 1'b0;
      ring_reading <= 1'b0;
      base_read_done <= 1'b0;
    end else begin
      base_word <= base_rdata;
      ring_issued <= ring_issue;
      ring_reading <= ring_issued;
      base_read_done <= ring_reading;
    end
  end

  // amplitude pipeline: read, baseline, differences, amplitude
  logic               channel_issued;
  logic               channel_reading;
  logic               baseline_ready;
  logic [31:0]        measured;
  logic [16:0]        measured_minus_i;
  logic [16:0]        baseline_minus_i;
  logic [16:0]        measured_minus_q;
  logic [16:0]        baseline_minus_q;
  logic [15:0]        measured_magnitude_i;
  logic [15:0]        measured_magnitude_q;
  logic               magnitude_valid;
  logic [15:0]        magnitude_i;
  logic [15:0]        magnitude_q;
  logic [16:0]        i_larger;
  logic [16:0]        q_larger;
  logic [2:0]         amp_channel;

  // Both signs of each difference in parallel, then pick the positive one.
  // The valid flag of the baseline picks last, between the difference and the
  // measured sum's own magnitude, so that its select and fanout stay off the
  // subtraction.
  // Each difference is split after bit 7, with the upper part formed for
  // both carries, so that no carry runs through all 17 bits.
  function automatic logic [16:0] difference(input logic [15:0] minuend, input logic [15:0] subtrahend);
    logic [8:0] lower;
    logic [8:0] upper;
    logic [8:0] upper_carried;

    lower = {1'b0, minuend[7:0]} + {1'b0, ~subtrahend[7:0]} + 9'd1;
    upper = {minuend[15], minuend[15:8]} + {~subtrahend[15], ~subtrahend[15:8]};
    upper_carried = {minuend[15], minuend[15:8]} + {~subtrahend[15], ~subtrahend[15:8]} + 9'd1;
    return {lower[8] ? upper_carried : upper, lower[7:0]};
  endfunction

  assign measured_magnitude_i = measured[15] ? 16'(-measured[15:0]) : measured[15:0];
  assign measured_magnitude_q = measured[31] ? 16'(-measured[31:16]) : measured[31:16];
  assign measured_minus_i = difference(measured[15:0], base_word[15:0]);
  assign baseline_minus_i = difference(base_word[15:0], measured[15:0]);
  assign measured_minus_q = difference(measured[31:16], base_word[31:16]);
  assign baseline_minus_q = difference(base_word[31:16], measured[31:16]);

  // max + min / 2 for both orders, then pick by the comparison
  assign i_larger = {1'b0, magnitude_i} + {2'b00, magnitude_q[15:1]};
  assign q_larger = {1'b0, magnitude_q} + {2'b00, magnitude_i[15:1]};

  logic [2:0] written_channel;
  logic       measured_clk;
  logic       magnitude_clk;
  logic       amplitude_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      channel_issued <= 1'b0;
      channel_reading <= 1'b0;
      baseline_ready <= 1'b0;
      magnitude_valid <= 1'b0;
      amp_write <= 1'b0;
      scan_end <= 1'b0;
    end else begin
      channel_issued <= channel_ready;
      channel_reading <= channel_issued;
      baseline_ready <= channel_reading;
      magnitude_valid <= baseline_ready;
      amp_write <= magnitude_valid && !set_calibrate;
      scan_end <= magnitude_valid && set_scan_end && amp_channel == 3'd7;
    end
  end

  clock_gate u_measured_gate (
    .clk         (clk),
    .enable      (!rst_n || channel_reading),
    .test_enable (scan_en),
    .gclk        (measured_clk)
  );

  always_ff @(posedge measured_clk or negedge rst_n) begin
    if (!rst_n) begin
      measured <= '0;
    end else begin
      measured <= base_wdata;
    end
  end

  clock_gate u_magnitude_gate (
    .clk         (clk),
    .enable      (!rst_n || baseline_ready),
    .test_enable (scan_en),
    .gclk        (magnitude_clk)
  );

  always_ff @(posedge magnitude_clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude_i <= '0;
      magnitude_q <= '0;
    end else begin
      magnitude_i <= !base_valid[set_freq_sel] ? measured_magnitude_i
                   : measured_minus_i[16] ? baseline_minus_i[15:0] : measured_minus_i[15:0];
      magnitude_q <= !base_valid[set_freq_sel] ? measured_magnitude_q
                   : measured_minus_q[16] ? baseline_minus_q[15:0] : measured_minus_q[15:0];
    end
  end

  clock_gate u_amplitude_gate (
    .clk         (clk),
    .enable      (!rst_n || magnitude_valid),
    .test_enable (scan_en),
    .gclk        (amplitude_clk)
  );

  always_ff @(posedge amplitude_clk or negedge rst_n) begin
    if (!rst_n) begin
      amp_write_data <= '0;
      amp_channel <= '0;
      written_channel <= '0;
    end else begin
      amp_write_data <= (magnitude_i > magnitude_q) ? i_larger : q_larger;
      amp_channel <= amp_channel + 3'd1;
      written_channel <= amp_channel;
    end
  end

  assign amp_write_addr = {set_scan[0], set_group, written_channel};

  // baseline valid flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      base_valid <= 2'b00;
    end else if (clean_valid && scan_start && clean_tag.calibrate) begin
      base_valid[clean_tag.freq_sel] <= 1'b0;
    end else if (scan_end && set_calibrate && complete) begin
      base_valid[set_freq_sel] <= 1'b1;
    end
  end

  // scan end report header
  assign scan_complete = complete;
  assign scan_baseline_valid = base_valid[set_freq_sel];
  assign scan_calibrate = set_calibrate;
  assign scan_freq_sel = set_freq_sel;
  assign scan_count = set_scan;

endmodule
