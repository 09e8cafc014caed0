// Scan sequencer of the afe domain. On every tick it steps through the burst,
// listen and idle windows of groups 0 to 15, drives the NCO, coil selects and
// gains, and tags the set with the state it was taken in, AFE_LAT ticks back.
// Settings arrive by handshake in a shadow copy that becomes active only at a
// scan start, so a scan never changes its settings halfway.

module exc_seq
  import sonora_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        tick,
  output tag_t        seq_tag,

  input  logic        settings_req,
  input  settings_t   settings_data,
  output logic        settings_ack,
  output logic        shadow_valid,
  input  logic        ring_reset_flag,

  output logic        afe_drv_p,
  output logic        afe_drv_n,
  output logic [7:0]  afe_drv_amp,
  output logic [15:0] afe_sel_grp,
  output logic [6:0]  afe_sel_ref0,
  output logic [6:0]  afe_sel_ref1,
  output logic [39:0] afe_gain
);

  localparam logic [3:0] LAST_GROUP = 4'd15;

  function automatic tag_t stopped_tag();
    tag_t value;
    value = '0;
    value.window = WINDOW_STOPPED;
    return value;
  endfunction

  localparam tag_t STOPPED_TAG = stopped_tag();

  logic      request_synced;
  logic      ring_reset_synced;
  logic      ring_reset_seen;
  logic      capture;
  settings_t shadow;
  logic      shadow_new;
  logic      loadable;

  logic       running;
  logic [3:0] group;
  logic [1:0] window;
  logic [7:0] index;
  logic [7:0] remaining;
  logic [2:0] scan;
  logic       epoch;
  logic [15:0] nco;
  settings_t  active;

  logic       running_next;
  logic [3:0] group_next;
  logic [1:0] window_next;
  logic [7:0] index_next;
  logic [7:0] remaining_next;
  logic [2:0] scan_next;
  logic       epoch_next;
  logic [15:0] nco_next;
  settings_t  active_next;
  logic       burst_start;
  logic       scan_end;
  logic       start;
  logic [15:0] increment;
  logic       drive;

  tag_t tick_tag;
  tag_t history [3];

  // settings handshake, afe side
  sync_bit u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (settings_req),
    .q     (request_synced)
  );

  sync_bit u_ring_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ring_reset_flag),
    .q     (ring_reset_synced)
  );

  assign capture = request_synced && !settings_ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settings_ack <= 1'b0;
      ring_reset_seen <= 1'b0;
    end else begin
      settings_ack <= request_synced;
      ring_reset_seen <= ring_reset_synced;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow <= '0;
    end else if (capture) begin
      shadow <= settings_data;
    end
  end

  // A ring reset invalidates the shadow copy once, at the rising edge of its
  // flag. The resend that follows is captured while the flag is still high and
  // may be loaded only after the flag has fallen.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_valid <= 1'b0;
    end else if (capture) begin
      shadow_valid <= 1'b1;
    end else if (ring_reset_synced && !ring_reset_seen) begin
      shadow_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_new <= 1'b0;
    end else if (capture) begin
      shadow_new <= 1'b1;
    end else if (start && tick) begin
      shadow_new <= 1'b0;
    end
  end

  assign loadable = shadow_valid && !ring_reset_synced;

  // sequence step at a tick
  assign scan_end = running && window == WINDOW_IDLE && remaining == 8'd0 && group == LAST_GROUP;
  assign start = (!running || scan_end) && loadable && shadow.run;

  always_comb begin
    running_next = running;
    group_next = group;
    window_next = window;
    index_next = index;
    remaining_next = remaining;
    scan_next = scan;
    epoch_next = epoch;
    active_next = active;
    burst_start = 1'b0;

    if (tick) begin
      if (start) begin
        running_next = 1'b1;
        group_next = 4'd0;
        window_next = WINDOW_BURST;
        index_next = 8'd0;
        remaining_next = shadow.burst_len - 8'd1;
        scan_next = scan + 3'd1;
        epoch_next = epoch ^ shadow_new;
        active_next = shadow;
        burst_start = 1'b1;
      end else if (!running || scan_end) begin
        running_next = 1'b0;
        group_next = 4'd0;
        window_next = WINDOW_STOPPED;
        index_next = 8'd0;
        remaining_next = 8'd0;
      end else if (remaining != 8'd0) begin
        index_next = index + 8'd1;
        remaining_next = remaining - 8'd1;
      end else if (window == WINDOW_BURST) begin
        window_next = WINDOW_LISTEN;
        index_next = index + 8'd1;
        remaining_next = active.listen_len - 8'd1;
      end else if (window == WINDOW_LISTEN) begin
        window_next = WINDOW_IDLE;
        index_next = index + 8'd1;
        remaining_next = active.idle_len - 8'd1;
      end else begin
        group_next = group + 4'd1;
        window_next = WINDOW_BURST;
        index_next = 8'd0;
        remaining_next = active.burst_len - 8'd1;
        burst_start = 1'b1;
      end
    end
  end

  // drive NCO
  assign increment = active.freq_sel ? active.freq1 : active.freq0;
  assign nco_next = burst_start ? 16'd0 : nco + increment;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      group <= 4'd0;
      window <= WINDOW_STOPPED;
      index <= 8'd0;
      remaining <= 8'd0;
      scan <= 3'd0;
      epoch <= 1'b0;
      nco <= 16'd0;
      active <= '0;
    end else begin
      running <= running_next;
      group <= group_next;
      window <= window_next;
      index <= index_next;
      remaining <= remaining_next;
      scan <= scan_next;
      epoch <= epoch_next;
      nco <= nco_next;
      active <= active_next;
    end
  end

  // tag of this tick and its delay line
  always_comb begin
    tick_tag = '0;
    tick_tag.group = group_next;
    tick_tag.window = window_next;
    tick_tag.index = index_next;
    tick_tag.last = running_next && remaining_next == 8'd0;
    tick_tag.phase = nco_next[15:8];
    tick_tag.mu = active_next.mu;
    tick_tag.freq_sel = active_next.freq_sel;
    tick_tag.calibrate = active_next.calibrate;
    tick_tag.epoch = epoch_next;
    tick_tag.scan = scan_next;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history[0] <= STOPPED_TAG;
      history[1] <= STOPPED_TAG;
      history[2] <= STOPPED_TAG;
    end else if (tick) begin
      history[0] <= tick_tag;
      history[1] <= history[0];
      history[2] <= history[1];
    end
  end

  always_comb begin
    case (active_next.afe_lat)
      2'd0: seq_tag = tick_tag;
      2'd1: seq_tag = history[0];
      2'd2: seq_tag = history[1];
      default: seq_tag = history[2];
    endcase
  end

  // front-end outputs
  assign drive = running_next && window_next == WINDOW_BURST;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      afe_drv_p <= 1'b0;
      afe_drv_n <= 1'b0;
      afe_drv_amp <= 8'd0;
      afe_sel_grp <= 16'd0;
      afe_sel_ref0 <= 7'd0;
      afe_sel_ref1 <= 7'd0;
      afe_gain <= 40'd0;
    end else begin
      afe_drv_p <= drive && nco_next[15];
      afe_drv_n <= drive && !nco_next[15];
      afe_drv_amp <= drive ? active_next.drv_amp : 8'd0;
      afe_sel_grp <= running_next ? 16'd1 << group_next : 16'd0;
      afe_sel_ref0 <= running_next ? active_next.ref_sel[6:0] : shadow.ref_sel[6:0];
      afe_sel_ref1 <= running_next ? active_next.ref_sel[13:7] : shadow.ref_sel[13:7];
      afe_gain <= running_next ? active_next.gain : shadow.gain;
    end
  end

endmodule
