// Configuration ring node. Five-byte frames are forwarded one cycle later with
// the hop count decremented, and a frame that arrives with hop count zero is
// ours: a read puts the register value into bytes 3 and 4, and a write is
// applied once the frame has ended after exactly five bytes. Settings go to the
// sequencer's shadow copy by a four-phase handshake and table words are
// fetched from the dsp domain by another.

module ring_if
  import sonora_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic [7:0]  cfg_in_data,
  input  logic        cfg_in_frame,
  output logic [7:0]  cfg_out_data,
  output logic        cfg_out_frame,

  output logic        settings_req,
  output settings_t   settings_data,
  input  logic        settings_ack,
  input  logic        shadow_valid,
  output logic        ring_reset_flag,

  output logic        tbl_req,
  output logic [1:0]  tbl_sel,
  output logic [7:0]  tbl_addr,
  input  logic        tbl_ack,
  input  logic [63:0] tbl_data,

  input  logic        dsp_ready
);

  // register map
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h01;
  localparam logic [7:0] ADDR_FREQ0 = 8'h02;
  localparam logic [7:0] ADDR_FREQ1 = 8'h03;
  localparam logic [7:0] ADDR_BURST_LEN = 8'h04;
  localparam logic [7:0] ADDR_LISTEN_LEN = 8'h05;
  localparam logic [7:0] ADDR_IDLE_LEN = 8'h06;
  localparam logic [7:0] ADDR_AFE_LAT = 8'h07;
  localparam logic [7:0] ADDR_DRV_AMP = 8'h08;
  localparam logic [7:0] ADDR_REF_SEL = 8'h09;
  localparam logic [7:0] ADDR_GAIN0 = 8'h0A;
  localparam logic [7:0] ADDR_GAIN1 = 8'h0B;
  localparam logic [7:0] ADDR_GAIN2 = 8'h0C;
  localparam logic [7:0] ADDR_MU = 8'h0D;
  localparam logic [7:0] ADDR_STATUS = 8'h0E;
  localparam logic [7:0] ADDR_TBL_CTRL = 8'h10;
  localparam logic [7:0] ADDR_TBL_DATA0 = 8'h11;
  localparam logic [7:0] ADDR_TBL_DATA1 = 8'h12;
  localparam logic [7:0] ADDR_TBL_DATA2 = 8'h13;
  localparam logic [7:0] ADDR_TBL_DATA3 = 8'h14;

  localparam logic [15:0] ID_VALUE = 16'h5E4D;
  localparam logic [7:0] COMMAND_WRITE = 8'h80;
  localparam logic [7:0] COMMAND_READ = 8'h00;
  localparam logic [2:0] FRAME_BYTES = 3'd5;

  function automatic settings_t reset_settings();
    settings_t value;
    value = '0;
    value.mu = 4'h8;
    value.gain = 40'h88_8888_8888;
    value.ref_sel = {7'h7F, 7'h3F};
    value.drv_amp = 8'h80;
    value.afe_lat = 2'd1;
    value.idle_len = 8'h10;
    value.listen_len = 8'h20;
    value.burst_len = 8'h10;
    value.freq1 = 16'h0300;
    value.freq0 = 16'h02AB;
    return value;
  endfunction

  localparam settings_t SETTINGS_RESET = reset_settings();

  typedef enum logic [1:0] {
    HANDSHAKE_IDLE,
    HANDSHAKE_REQUEST,
    HANDSHAKE_RELEASE
  } handshake_state_t;

  // frame tracking
  logic       frame_prev;
  logic       frame_active;
  logic       in_frame;
  logic [2:0] byte_count;
  logic       frame_end;
  logic       addressed;
  logic       command_write;
  logic       command_read;
  logic [7:0] address;
  logic [7:0] data_high;
  logic [7:0] data_low;
  logic [15:0] read_value;
  logic [15:0] register_value;
  logic [7:0] forward_byte;
  logic       write_commit;
  logic [15:0] write_data;

  // registers
  settings_t settings;
  logic      settings_write;
  logic [63:0] table_word;
  logic      table_error;

  // settings transfer
  handshake_state_t settings_state;
  logic      settings_pending;
  logic      settings_busy;
  logic      settings_ack_synced;
  logic      shadow_valid_synced;
  logic      settings_start;
  logic      settings_load;

  // table access
  handshake_state_t table_state;
  logic [1:0] ctrl_sel;
  logic [7:0] ctrl_addr;
  logic      table_load;
  logic      table_write;
  logic      table_busy;
  logic      table_ack_synced;
  logic      ready_synced;

  // synchronizers
  sync_bit u_settings_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (settings_ack),
    .q     (settings_ack_synced)
  );

  sync_bit u_shadow_valid_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (shadow_valid),
    .q     (shadow_valid_synced)
  );

  sync_bit u_table_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (tbl_ack),
    .q     (table_ack_synced)
  );

  sync_bit u_ready_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (dsp_ready),
    .q     (ready_synced)
  );

  // A frame starts where cfg_in_frame rises. frame_prev has no reset and
  // follows the input during reset too, so that the tail of a frame running at
  // reset release is dropped while a frame starting right after it is taken.
  assign in_frame = cfg_in_frame && (frame_active || !frame_prev);
  assign frame_end = frame_active && !cfg_in_frame;

  always_ff @(posedge clk) begin
    frame_prev <= cfg_in_frame;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_active <= 1'b0;
      byte_count <= 3'd0;
    end else begin
      frame_active <= in_frame;
      if (!in_frame) begin
        byte_count <= 3'd0;
      end else if (byte_count != 3'd7) begin
        byte_count <= byte_count + 3'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      addressed <= 1'b0;
      command_write <= 1'b0;
      command_read <= 1'b0;
      address <= 8'd0;
      data_high <= 8'd0;
      data_low <= 8'd0;
      read_value <= 16'd0;
    end else if (in_frame) begin
      case (byte_count)
        3'd0: addressed <= cfg_in_data == 8'd0;
        3'd1: begin
          command_write <= cfg_in_data == COMMAND_WRITE;
          command_read <= cfg_in_data == COMMAND_READ;
        end
        3'd2: begin
          address <= cfg_in_data;
          read_value <= register_value;
        end
        3'd3: data_high <= cfg_in_data;
        3'd4: data_low <= cfg_in_data;
        default: ;
      endcase
    end
  end

  // forwarding
  always_comb begin
    forward_byte = cfg_in_data;
    if (byte_count == 3'd0) begin
      forward_byte = cfg_in_data - 8'd1;
    end else if (addressed && command_read && byte_count == 3'd3) begin
      forward_byte = read_value[15:8];
    end else if (addressed && command_read && byte_count == 3'd4) begin
      forward_byte = read_value[7:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_out_frame <= 1'b0;
      cfg_out_data <= 8'd0;
    end else begin
      cfg_out_frame <= in_frame;
      cfg_out_data <= in_frame ? forward_byte : 8'd0;
    end
  end

  // register read
  always_comb begin
    case (cfg_in_data)
      ADDR_ID: register_value = ID_VALUE;
      ADDR_CTRL: register_value = {13'd0, settings.freq_sel, settings.calibrate, settings.run};
      ADDR_FREQ0: register_value = settings.freq0;
      ADDR_FREQ1: register_value = settings.freq1;
      ADDR_BURST_LEN: register_value = {8'd0, settings.burst_len};
      ADDR_LISTEN_LEN: register_value = {8'd0, settings.listen_len};
      ADDR_IDLE_LEN: register_value = {8'd0, settings.idle_len};
      ADDR_AFE_LAT: register_value = {14'd0, settings.afe_lat};
      ADDR_DRV_AMP: register_value = {8'd0, settings.drv_amp};
      ADDR_REF_SEL: register_value = {1'b0, settings.ref_sel[13:7], 1'b0, settings.ref_sel[6:0]};
      ADDR_GAIN0: register_value = settings.gain[15:0];
      ADDR_GAIN1: register_value = settings.gain[31:16];
      ADDR_GAIN2: register_value = {8'd0, settings.gain[39:32]};
      ADDR_MU: register_value = {12'd0, settings.mu};
      ADDR_STATUS: register_value = {13'd0, ready_synced, shadow_valid_synced, settings_busy};
      ADDR_TBL_CTRL: register_value = {ctrl_sel, table_busy, table_error, 4'd0, ctrl_addr};
      ADDR_TBL_DATA0: register_value = table_word[15:0];
      ADDR_TBL_DATA1: register_value = table_word[31:16];
      ADDR_TBL_DATA2: register_value = table_word[47:32];
      ADDR_TBL_DATA3: register_value = table_word[63:48];
      default: register_value = 16'd0;
    endcase
  end

  // register write, once the frame has ended with exactly five bytes
  assign write_commit = frame_end && byte_count == FRAME_BYTES && addressed && command_write;
  assign write_data = {data_high, data_low};
  assign settings_write = write_commit && address >= ADDR_CTRL && address <= ADDR_MU;
  assign table_write = write_commit && address == ADDR_TBL_CTRL;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settings <= SETTINGS_RESET;
    end else if (settings_write) begin
      case (address)
        ADDR_CTRL: begin
          settings.run <= write_data[0];
          settings.calibrate <= write_data[1];
          settings.freq_sel <= write_data[2];
        end
        ADDR_FREQ0: settings.freq0 <= write_data;
        ADDR_FREQ1: settings.freq1 <= write_data;
        ADDR_BURST_LEN: settings.burst_len <= write_data[7:0];
        ADDR_LISTEN_LEN: settings.listen_len <= write_data[7:0];
        ADDR_IDLE_LEN: settings.idle_len <= write_data[7:0];
        ADDR_AFE_LAT: settings.afe_lat <= write_data[1:0];
        ADDR_DRV_AMP: settings.drv_amp <= write_data[7:0];
        ADDR_REF_SEL: settings.ref_sel <= {write_data[14:8], write_data[6:0]};
        ADDR_GAIN0: settings.gain[15:0] <= write_data;
        ADDR_GAIN1: settings.gain[31:16] <= write_data;
        ADDR_GAIN2: settings.gain[39:32] <= write_data[7:0];
        default: settings.mu <= write_data[3:0];
      endcase
    end
  end

  // settings transfer
  assign settings_start = settings_state == HANDSHAKE_IDLE && !settings_ack_synced && (settings_pending || !shadow_valid_synced);
  assign settings_busy = settings_state != HANDSHAKE_IDLE || settings_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settings_pending <= 1'b1;
    end else if (settings_write) begin
      settings_pending <= 1'b1;
    end else if (settings_start) begin
      settings_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settings_state <= HANDSHAKE_IDLE;
      settings_load <= 1'b0;
      settings_req <= 1'b0;
      ring_reset_flag <= 1'b1;
    end else begin
      case (settings_state)
        HANDSHAKE_IDLE: begin
          if (settings_start) begin
            settings_load <= 1'b1;
            settings_state <= HANDSHAKE_REQUEST;
          end
        end
        HANDSHAKE_REQUEST: begin
          settings_load <= 1'b0;
          if (!settings_req) begin
            settings_req <= !settings_load;
          end else if (settings_ack_synced) begin
            settings_req <= 1'b0;
            settings_state <= HANDSHAKE_RELEASE;
          end
        end
        default: begin
          if (!settings_ack_synced) begin
            ring_reset_flag <= 1'b0;
            settings_state <= HANDSHAKE_IDLE;
          end
        end
      endcase
    end
  end

  // The transfer copy has no reset, so that a ring reset leaves what the
  // sequencer may still be capturing. It loads under the flip-flop
  // settings_load one edge before the request rises, because settings_start
  // is true in the reset state and would glitch as a reset asserts, and a
  // reset at the load edge must find the request still low.
  always_ff @(posedge clk) begin
    if (settings_load) begin
      settings_data <= settings;
    end
  end

  // table access
  assign table_busy = table_state != HANDSHAKE_IDLE;

  // The select and address that the request carries are a copy without
  // reset of TBL_CTRL's fields, loaded under the flip-flop table_load one edge
  // after the write and at least one edge before the request rises. A ring
  // reset clears the register fields
  // (TBL_CTRL reads 0x0000) and drops the request, but leaves the copy as it
  // was sent while u_tbl may still take it.
  always_ff @(posedge clk) begin
    if (table_load) begin
      tbl_sel <= ctrl_sel;
      tbl_addr <= ctrl_addr;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_state <= HANDSHAKE_IDLE;
      table_load <= 1'b0;
      tbl_req <= 1'b0;
      ctrl_sel <= 2'd0;
      ctrl_addr <= 8'd0;
      table_error <= 1'b0;
      table_word <= 64'd0;
    end else begin
      table_load <= 1'b0;
      case (table_state)
        HANDSHAKE_IDLE: begin
          if (table_write) begin
            ctrl_sel <= write_data[15:14];
            ctrl_addr <= write_data[7:0];
            table_error <= !ready_synced;
            if (!ready_synced) begin
              table_word <= 64'd0;
            end else begin
              table_load <= 1'b1;
              table_state <= HANDSHAKE_REQUEST;
            end
          end
        end
        HANDSHAKE_REQUEST: begin
          if (!tbl_req && !table_ack_synced && !table_load) begin
            tbl_req <= 1'b1;
          end else if (tbl_req && table_ack_synced) begin
            table_word <= tbl_data;
            tbl_req <= 1'b0;
            table_state <= HANDSHAKE_RELEASE;
          end
        end
        default: begin
          if (!table_ack_synced) begin
            table_state <= HANDSHAKE_IDLE;
          end
        end
      endcase
    end
  end

endmodule
