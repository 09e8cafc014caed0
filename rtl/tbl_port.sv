// Table access from the ring, dsp side

module tbl_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // ring handshake
  input  logic        tbl_req,
  input  logic [1:0]  tbl_sel,
  input  logic [7:0]  tbl_addr,
  output logic        tbl_ack,
  output logic [63:0] tbl_data,

  // status
  input  logic        dsp_ready,
  input  logic [1:0]  base_valid,
  input  logic        set_start,
  input  logic        set_epoch,
  input  logic [31:0] sets_count,
  input  logic [15:0] dropped_count,

  // noise table read-clear
  output logic        noise_read_req,
  output logic [7:0]  noise_read_addr,
  input  logic        noise_read_done,
  input  logic [63:0] noise_read_data,

  // baseline table read
  output logic        base_read_req,
  output logic [7:0]  base_read_addr,
  input  logic        base_read_done,
  input  logic [31:0] base_read_data
);

  logic request_seen;
  logic access_start;
  logic [7:0] read_addr;

  sync_bit u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (tbl_req),
    .q     (request_seen)
  );

  // Epoch of the last processed set, taken at the edge at which sets_count
  // counts the set (set_start is u_lctl's lane_start, when the set's tag is
  // already held).
  logic last_epoch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_epoch <= 1'b0;
    end else if (set_start) begin
      last_epoch <= set_epoch;
    end
  end

  // A request seen before the memory clear ends waits for dsp_ready.
  assign access_start = request_seen && dsp_ready && !tbl_ack && !noise_read_req && !base_read_req;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_addr <= '0;
      noise_read_req <= 1'b0;
      base_read_req <= 1'b0;
      tbl_ack <= 1'b0;
    end else begin
      if (access_start) begin
        read_addr <= tbl_addr;
        noise_read_req <= tbl_sel == 2'd0;
        base_read_req <= tbl_sel == 2'd1;
        tbl_ack <= tbl_sel[1];
      end
      if (noise_read_done || base_read_done) begin
        noise_read_req <= 1'b0;
        base_read_req <= 1'b0;
        tbl_ack <= 1'b1;
      end
      if (tbl_ack && !request_seen) begin
        tbl_ack <= 1'b0;
      end
    end
  end

  // The data register has no reset. A dsp reset can cut the acknowledge
  // short after the ring has already seen it, and the ring then still takes
  // the word that was read.
  logic data_clk;

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      ((access_start && tbl_sel[1]) || noise_read_done || base_read_done),
    .test_enable (scan_en),
    .gclk        (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (access_start && tbl_sel == 2'd2) begin
      tbl_data <= {12'd0, last_epoch, dsp_ready, base_valid, dropped_count, sets_count};
    end else if (access_start && tbl_sel == 2'd3) begin
      tbl_data <= '0;
    end else if (noise_read_done) begin
      tbl_data <= noise_read_data;
    end else begin
      tbl_data <= {32'd0, base_read_data};
    end
  end

  assign noise_read_addr = read_addr;
  assign base_read_addr = read_addr;

endmodule
