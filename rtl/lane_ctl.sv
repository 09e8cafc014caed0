// Lane controller: memory clear, set scheduling and counters.
// After reset it clears every bank word and the other units' tables through
// clear_active and clear_addr, then raises dsp_ready. It takes a set from the FIFO
// at most every 42 cycles, starts all lanes on it in lockstep, steps the reference
// stream and collects the cleaned samples when the lanes' errors are ready.

module lane_ctl
  import sonora_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // FIFO head
  input  logic         rd_valid,
  output logic         rd_pop,
  input  logic [119:0] rd_samples,
  input  tag_t         rd_tag,

  // memory clear
  output logic         dsp_ready,
  output logic         clear_active,
  output logic [7:0]   clear_addr,

  // cleaned set
  output logic         clean_valid,
  output logic [95:0]  clean_samples,
  output tag_t         clean_tag,

  // counters
  output logic [31:0]  sets_count,
  output logic [15:0]  dropped_count,

  // lanes
  output logic         lane_start,
  output logic [3:0]   lane_group,
  output logic [3:0]   lane_mu,
  output logic [95:0]  lane_samples,
  input  logic [95:0]  lane_clean,

  // reference histories
  output logic         ref_shift,
  output logic [23:0]  ref_samples,
  output logic [3:0]   ref_word
);

  // Steps count from the cycle after rd_pop. The lanes see lane_start in step 0 and
  // read their first word in step 2 (cycle 0 of their schedule).
  localparam int SET_PERIOD = 42;
  localparam logic [5:0] STEP_IDLE = 6'(SET_PERIOD - 1);
  localparam logic [5:0] LANE_CYCLE_0 = 6'd2;
  localparam logic [5:0] FILTER_STREAM_FIRST = LANE_CYCLE_0;
  localparam logic [5:0] UPDATE_STREAM_FIRST = LANE_CYCLE_0 + 6'd19;
  localparam logic [5:0] CLEAN_STEP = LANE_CYCLE_0 + 6'd21;
  localparam int N_WORDS = 16;

  logic [5:0]  set_step;
  logic [5:0]  step_next;
  logic        accept_q;
  logic        lane_start_q;
  logic        dsp_ready_q;
  logic        dsp_ready_next;
  logic        clear_active_q;
  logic [7:0]  clear_addr_q;
  tag_t        tag_q;
  logic [95:0] samples_q;
  logic [3:0]  ref_word_q;
  logic        filter_stream;
  logic        update_stream;
  logic        clean_valid_q;
  logic [95:0] clean_samples_q;
  logic [31:0] sets_count_q;
  logic [15:0] dropped_count_q;
  logic [16:0] dropped_sum;

  // memory clear
  // The clear starts straight out of reset, so clear_active resets high.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_active_q <= 1'b1;
      clear_addr_q <= '0;
    end else if (clear_active_q) begin
      clear_active_q <= (clear_addr_q != 8'hff);
      clear_addr_q <= clear_addr_q + 8'd1;
    end
  end

  assign dsp_ready_next = dsp_ready_q || (clear_active_q && (clear_addr_q == 8'hff));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dsp_ready_q <= 1'b0;
    end else begin
      dsp_ready_q <= dsp_ready_next;
    end
  end

  assign dsp_ready = dsp_ready_q;
  assign clear_active = clear_active_q;
  assign clear_addr = clear_addr_q;

  // set acceptance
  assign rd_pop = rd_valid && accept_q;

  always_comb begin
    if (rd_pop) begin
      step_next = '0;
    end else if (set_step != STEP_IDLE) begin
      step_next = set_step + 6'd1;
    end else begin
      step_next = set_step;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      set_step <= STEP_IDLE;
      accept_q <= 1'b0;
      lane_start_q <= 1'b0;
    end else begin
      set_step <= step_next;
      accept_q <= dsp_ready_next && (step_next == STEP_IDLE);
      lane_start_q <= rd_pop;
    end
  end

  // set held for the lanes
  logic set_clk;

  clock_gate u_set_gate (
    .clk         (clk),
    .enable      (!rst_n || rd_pop),
    .test_enable (scan_en),
    .gclk        (set_clk)
  );

  always_ff @(posedge set_clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_q <= '0;
      samples_q <= '0;
    end else begin
      tag_q <= rd_tag;
      samples_q <= rd_samples[95:0];
    end
  end

  assign lane_start = lane_start_q;
  assign lane_group = tag_q.group;
  assign lane_mu = tag_q.mu;
  assign lane_samples = samples_q;

  // reference stream, one word a cycle in filter and in update order
  assign ref_shift = rd_pop;
  assign ref_samples = rd_samples[119:96];
  assign filter_stream = (set_step >= FILTER_STREAM_FIRST) && (set_step < FILTER_STREAM_FIRST + 6'(N_WORDS));
  assign update_stream = (set_step >= UPDATE_STREAM_FIRST) && (set_step < UPDATE_STREAM_FIRST + 6'(N_WORDS));

  // Each pass steps the word through all 16 values, so it is back at 0 for the next pass.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_word_q <= '0;
    end else if (filter_stream || update_stream) begin
      ref_word_q <= ref_word_q + 4'd1;
    end
  end

  assign ref_word = ref_word_q;

  // cleaned samples
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clean_valid_q <= 1'b0;
      clean_samples_q <= '0;
    end else begin
      clean_valid_q <= (set_step == CLEAN_STEP);
      clean_samples_q <= lane_clean;
    end
  end

  assign clean_valid = clean_valid_q;
  assign clean_samples = clean_samples_q;
  assign clean_tag = tag_q;

  // counters
  assign dropped_sum = {1'b0, dropped_count_q} + 17'(tag_q.discarded);

  logic count_clk;

  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (!rst_n || lane_start_q),
    .test_enable (scan_en),
    .gclk        (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      sets_count_q <= '0;
      dropped_count_q <= '0;
    end else begin
      sets_count_q <= sets_count_q + 32'd1;
      if (dropped_sum[16]) begin
        dropped_count_q <= 16'hffff;
      end else begin
        dropped_count_q <= dropped_sum[15:0];
      end
    end
  end

  assign sets_count = sets_count_q;
  assign dropped_count = dropped_count_q;

endmodule
