// Centroid unit with the ping-pong amplitude buffer.
// At a scan end it reads the finished half coil by coil, keeps the first
// largest amplitude of each axis with its two neighbours, and interpolates the
// position from them with a sequential divider while the next axis is read.
// The correlator's amplitude writes take the buffer port first.

module centroid (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // memory clear
  input  logic        clear_active,
  input  logic [7:0]  clear_addr,

  // amplitude writes
  input  logic        amp_write,
  input  logic [7:0]  amp_write_addr,
  input  logic [16:0] amp_write_data,

  // scan end
  input  logic        scan_end,
  input  logic        scan_complete,
  input  logic        scan_baseline_valid,
  input  logic        scan_calibrate,
  input  logic        scan_freq_sel,
  input  logic [1:0]  scan_count,

  // report
  output logic        report_valid,
  output logic [63:0] report_data
);

  // report header and read sequencing
  logic       header_valid;
  logic       header_calibrate;
  logic       header_freq_sel;
  logic [1:0] header_scan;
  logic       reading;
  logic [6:0] read_coil;
  logic       read_issue;

  assign read_issue = reading && !amp_write && !clear_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_valid <= 1'b0;
      header_calibrate <= 1'b0;
      header_freq_sel <= 1'b0;
      header_scan <= '0;
      reading <= 1'b0;
      read_coil <= '0;
    end else if (scan_end) begin
      header_valid <= scan_complete && scan_baseline_valid && !scan_calibrate;
      header_calibrate <= scan_calibrate;
      header_freq_sel <= scan_freq_sel;
      header_scan <= scan_count;
      reading <= 1'b1;
      read_coil <= '0;
    end else if (read_issue) begin
      read_coil <= read_coil + 7'd1;
      if (read_coil == 7'd127) begin
        reading <= 1'b0;
      end
    end
  end

  // amplitude buffer port: clear, correlator writes, centroid reads
  logic        buffer_enable;
  logic        buffer_write;
  logic [7:0]  buffer_addr;
  logic [16:0] buffer_wdata;
  logic [31:0] buffer_rdata;

  // The write data has a synchronous reset, so its gate opens during reset.
  logic wdata_clk;

  clock_gate u_wdata_gate (
    .clk         (clk),
    .enable      (!rst_n || clear_active || amp_write),
    .test_enable (scan_en),
    .gclk        (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    if (!rst_n || clear_active) begin
      buffer_wdata <= '0;
    end else begin
      buffer_wdata <= amp_write_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_enable <= 1'b0;
      buffer_write <= 1'b0;
      buffer_addr <= '0;
    end else if (clear_active) begin
      buffer_enable <= 1'b1;
      buffer_write <= 1'b1;
      buffer_addr <= clear_addr;
    end else if (amp_write) begin
      buffer_enable <= 1'b1;
      buffer_write <= 1'b1;
      buffer_addr <= amp_write_addr;
    end else if (read_issue) begin
      buffer_enable <= 1'b1;
      buffer_write <= 1'b0;
      buffer_addr <= {header_scan[0], read_coil};
    end else begin
      buffer_enable <= 1'b0;
      buffer_write <= 1'b0;
    end
  end

  sram_1p_256x32 u_amp (
    .clk    (clk),
    .enable (buffer_enable),
    .write  (buffer_write),
    .addr   (buffer_addr),
    .wdata  ({15'd0, buffer_wdata}),
    .rdata  (buffer_rdata)
  );

  // read pipeline
  logic        read_issued;
  logic        read_accessed;
  logic        sample_valid;
  logic [16:0] amplitude;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      read_accessed <= 1'b0;
      sample_valid <= 1'b0;
      amplitude <= '0;
    end else begin
      read_issued <= read_issue;
      read_accessed <= read_issued;
      sample_valid <= read_accessed;
      amplitude <= buffer_rdata[16:0];
    end
  end

  // peak search, first largest of each axis
  logic [6:0]  search_coil;
  logic        axis_first;
  logic        new_peak;
  logic [16:0] previous;
  logic [16:0] peak;
  logic [16:0] left;
  logic [16:0] right;
  logic [5:0]  peak_coil;
  logic        right_pending;
  logic        axis_done;
  logic        axis_done_y;

  assign axis_first = search_coil[5:0] == 6'd0;
  assign new_peak = axis_first || amplitude > peak;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_coil <= '0;
      axis_done <= 1'b0;
      axis_done_y <= 1'b0;
    end else begin
      axis_done <= sample_valid && search_coil[5:0] == 6'd63;
      axis_done_y <= search_coil[6];
      if (scan_end) begin
        search_coil <= '0;
      end else if (sample_valid) begin
        search_coil <= search_coil + 7'd1;
      end
    end
  end

  // Scan end takes priority over a sample in the search counter, and the
  // search registers load on a sample only where scan_end is low.
  logic search_enable;
  logic search_clk;

  assign search_enable = sample_valid && !scan_end;

  clock_gate u_search_gate (
    .clk         (clk),
    .enable      (!rst_n || search_enable),
    .test_enable (scan_en),
    .gclk        (search_clk)
  );

  always_ff @(posedge search_clk or negedge rst_n) begin
    if (!rst_n) begin
      previous <= '0;
      peak <= '0;
      left <= '0;
      right <= '0;
      peak_coil <= '0;
      right_pending <= 1'b0;
    end else begin
      previous <= amplitude;
      if (new_peak) begin
        peak <= amplitude;
        left <= axis_first ? 17'd0 : previous;
        right <= '0;
        peak_coil <= search_coil[5:0];
        right_pending <= 1'b1;
      end else if (right_pending) begin
        right <= amplitude;
        right_pending <= 1'b0;
      end
    end
  end

  // interpolation terms: num = R - L, den = 2 * (2C - L - R)
  logic signed [17:0] numerator;
  logic signed [17:0] numerator_negated;
  logic signed [19:0] denominator;
  logic [16:0]        numerator_magnitude;
  logic               axis_pen;

  // Both signs of num in parallel, then pick the positive one. Each is split
  // after bit 8, with the upper part formed for both carries.
  function automatic logic [17:0] difference(input logic [16:0] minuend, input logic [16:0] subtrahend);
    logic [9:0] lower;
    logic [8:0] upper;
    logic [8:0] upper_carried;

    lower = {1'b0, minuend[8:0]} + {1'b0, ~subtrahend[8:0]} + 10'd1;
    upper = {1'b0, minuend[16:9]} + {1'b1, ~subtrahend[16:9]};
    upper_carried = {1'b0, minuend[16:9]} + {1'b1, ~subtrahend[16:9]} + 9'd1;
    return {lower[9] ? upper_carried : upper, lower[8:0]};
  endfunction

  assign numerator = difference(right, left);
  assign numerator_negated = difference(left, right);
  assign denominator = $signed({2'b00, peak, 1'b0}) - $signed({3'b000, left}) - $signed({3'b000, right});
  assign numerator_magnitude = numerator[17] ? numerator_negated[16:0] : numerator[16:0];

  // The peak is the largest amplitude of its axis, so den = (C - L) + (C - R)
  // is never negative and is zero only where both neighbours equal the peak.
  // The pen bit compares them directly rather than waiting for the
  // three-operand sum.
  assign axis_pen = peak != left || peak != right;

  logic       divide_done;
  logic [7:0] quotient;

  centroid_divider u_divider (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .start    (axis_done),
    .dividend (numerator_magnitude),
    .divisor  ({denominator[17:0], 1'b0}),
    .done     (divide_done),
    .quotient (quotient)
  );

  // report fields
  logic        axis_y;
  logic        axis_negative;
  logic [5:0]  axis_coil;
  logic        pen_x;
  logic        pen_y;
  logic [11:0] amp_x;
  logic [11:0] amp_y;
  logic [15:0] position_x;
  logic [15:0] position_y;
  logic [15:0] position;
  logic        divided_pen;

  assign divided_pen = axis_y ? pen_y : pen_x;
  assign position = !divided_pen ? 16'd0
                  : axis_negative ? {2'b00, axis_coil, 8'd0} - {8'd0, quotient}
                  : {2'b00, axis_coil, 8'd0} + {8'd0, quotient};

  logic axis_clk;
  logic position_clk;

  clock_gate u_axis_gate (
    .clk         (clk),
    .enable      (!rst_n || axis_done),
    .test_enable (scan_en),
    .gclk        (axis_clk)
  );

  always_ff @(posedge axis_clk or negedge rst_n) begin
    if (!rst_n) begin
      axis_y <= 1'b0;
      axis_negative <= 1'b0;
      axis_coil <= '0;
      pen_x <= 1'b0;
      pen_y <= 1'b0;
      amp_x <= '0;
      amp_y <= '0;
    end else begin
      axis_y <= axis_done_y;
      axis_negative <= numerator[17];
      axis_coil <= peak_coil;
      if (axis_done_y) begin
        pen_y <= axis_pen;
        amp_y <= peak[16:5];
      end else begin
        pen_x <= axis_pen;
        amp_x <= peak[16:5];
      end
    end
  end

  clock_gate u_position_gate (
    .clk         (clk),
    .enable      (!rst_n || divide_done),
    .test_enable (scan_en),
    .gclk        (position_clk)
  );

  always_ff @(posedge position_clk or negedge rst_n) begin
    if (!rst_n) begin
      position_x <= '0;
      position_y <= '0;
    end else if (axis_y) begin
      position_y <= position;
    end else begin
      position_x <= position;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      report_valid <= 1'b0;
    end else begin
      report_valid <= divide_done && axis_y;
    end
  end

  // an invalid report keeps only its header
  assign report_data = {header_valid, 1'b0, header_calibrate,
                        header_valid && pen_x, header_valid && pen_y,
                        header_freq_sel, header_scan,
                        header_valid ? {amp_x, amp_y, position_x, position_y} : 56'd0};

endmodule
