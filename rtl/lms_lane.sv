// LMS canceller of two channels with its tap bank.
// A set runs a filter pass and an update pass over the 16 bank words of its group,
// counted by step from lane_start. Port A reads the words and port B writes the
// updated taps back. The lane clock, which also clocks the bank, runs only while
// a set or the memory clear is in progress.

module lms_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear_active,
  input  logic [7:0]  clear_addr,
  input  logic        lane_start,
  input  logic [3:0]  lane_group,
  input  logic [3:0]  lane_mu,
  input  logic [23:0] lane_samples,
  input  logic [11:0] ref_stream,
  output logic [23:0] lane_clean
);

  // Schedule in cycles of the set, where the filter read of word 0 is cycle 0 and
  // lane_start comes in cycle -2: filter reads 0 to 15, error in 20, update reads
  // 22 to 37, writes 25 to 40. A control flop that acts in cycle c is loaded while
  // step equals c.
  localparam int N_WORDS = 16;
  localparam logic [5:0] FILTER_READ_FIRST = 6'd0;
  localparam logic [5:0] ACCUMULATE_FIRST = FILTER_READ_FIRST + 6'd4;
  localparam logic [5:0] ERROR_LOAD = ACCUMULATE_FIRST + 6'(N_WORDS);
  localparam logic [5:0] UPDATE_MULTIPLY_FIRST = ERROR_LOAD + 6'd1;
  localparam logic [5:0] UPDATE_READ_FIRST = UPDATE_MULTIPLY_FIRST + 6'd1;
  localparam logic [5:0] WRITE_FIRST = UPDATE_READ_FIRST + 6'd3;
  localparam logic [5:0] STEP_IDLE = WRITE_FIRST + 6'(N_WORDS);

  logic        lane_clk;
  logic        gate_enable;
  logic [5:0]  step;
  logic        busy;

  logic        filter_read;
  logic        update_read;
  logic        update_write;
  logic        read_enable_q;
  logic [7:0]  read_addr_q;
  logic [31:0] read_data;
  logic        write_enable_q;
  logic [7:0]  write_addr_q;
  logic [31:0] write_data_q;

  logic [31:0] tap_q;
  logic [11:0] ref_value_q;
  logic [23:0] samples_q;
  logic        update_select_q;
  logic [3:0]  shift_q;
  logic        accumulate_init_q;
  logic        accumulate_q;
  logic        error_load_q;
  logic [15:0] tap_next [2];

  // lane clock gate
  // The last write of a set or of the clear comes a cycle after its decode, so
  // write_enable_q keeps the gate open for it. clear_active is high through a dsp
  // reset, so the bank flops see their synchronous reset.
  assign busy = (step != STEP_IDLE);
  assign gate_enable = lane_start | busy | clear_active | write_enable_q;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gclk        (lane_clk)
  );

  // step counter
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= STEP_IDLE;
    end else if (lane_start) begin
      step <= '0;
    end else if (busy) begin
      step <= step + 6'd1;
    end
  end

  // bank control
  assign filter_read = (step < FILTER_READ_FIRST + 6'(N_WORDS));
  assign update_read = (step >= UPDATE_READ_FIRST) && (step < UPDATE_READ_FIRST + 6'(N_WORDS));
  assign update_write = (step >= WRITE_FIRST) && (step < STEP_IDLE) && (lane_mu != 4'd0);

  // Synchronous reset on the bank inputs, so that a reset never cuts a write short.
  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      read_enable_q <= 1'b0;
      read_addr_q <= '0;
      write_enable_q <= 1'b0;
      write_addr_q <= '0;
      write_data_q <= '0;
    end else begin
      read_enable_q <= filter_read || update_read;
      if (filter_read) begin
        read_addr_q <= {lane_group, step[3:0]};
      end else begin
        read_addr_q <= {lane_group, step[3:0] - UPDATE_READ_FIRST[3:0]};
      end
      if (clear_active) begin
        write_enable_q <= 1'b1;
        write_addr_q <= clear_addr;
        write_data_q <= '0;
      end else begin
        write_enable_q <= update_write;
        write_addr_q <= {lane_group, step[3:0] - WRITE_FIRST[3:0]};
        write_data_q <= {tap_next[1], tap_next[0]};
      end
    end
  end

  sram_2p_256x32 u_bank (
    .clk          (lane_clk),
    .read_enable  (read_enable_q),
    .read_addr    (read_addr_q),
    .read_data    (read_data),
    .write_enable (write_enable_q),
    .write_addr   (write_addr_q),
    .write_data   (write_data_q)
  );

  // read data, reference and samples
  // The samples come from the centre and are held for the whole set, so a local
  // copy takes the long wire out of the accumulator's start.
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_q <= '0;
      ref_value_q <= '0;
      samples_q <= '0;
    end else begin
      tap_q <= read_data;
      ref_value_q <= ref_stream;
      samples_q <= lane_samples;
    end
  end

  // datapath control
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulate_init_q <= 1'b0;
      accumulate_q <= 1'b0;
      error_load_q <= 1'b0;
      update_select_q <= 1'b0;
      shift_q <= '0;
    end else begin
      accumulate_init_q <= (step == ACCUMULATE_FIRST - 6'd1);
      accumulate_q <= (step >= ACCUMULATE_FIRST) && (step < ACCUMULATE_FIRST + 6'(N_WORDS));
      error_load_q <= (step == ERROR_LOAD);
      update_select_q <= (step >= UPDATE_MULTIPLY_FIRST);
      shift_q <= lane_mu - 4'd1;
    end
  end

  // channels 2l and 2l+1
  for (genvar c = 0; c < 2; c++) begin : g_channel
    lane_channel u_channel (
      .clk              (lane_clk),
      .rst_n            (rst_n),
      .tap              (tap_q[16*c+15:16*c]),
      .ref_value        (ref_value_q),
      .sample           (samples_q[12*c+11:12*c]),
      .update_select    (update_select_q),
      .shift            (shift_q),
      .accumulate_init  (accumulate_init_q),
      .accumulate       (accumulate_q),
      .error_load       (error_load_q),
      .error            (lane_clean[12*c+11:12*c]),
      .tap_next         (tap_next[c])
    );
  end

endmodule
