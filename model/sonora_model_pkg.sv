// Untimed reference model of the Sonora-EMR scanner engine.
// One call of tick() is one sample set from the front end. The sequencer
// advances and tags the set, and a processed set then passes through the
// lanes, the correlator, the noise estimator and, at a scan end, the centroid,
// all at once. Clocks, handshakes and the FIFO are left to the testbench.

package sonora_model_pkg;

  // ring register addresses
  localparam int unsigned ADDR_ID = 'h00;
  localparam int unsigned ADDR_CTRL = 'h01;
  localparam int unsigned ADDR_FREQ0 = 'h02;
  localparam int unsigned ADDR_FREQ1 = 'h03;
  localparam int unsigned ADDR_BURST_LEN = 'h04;
  localparam int unsigned ADDR_LISTEN_LEN = 'h05;
  localparam int unsigned ADDR_IDLE_LEN = 'h06;
  localparam int unsigned ADDR_AFE_LAT = 'h07;
  localparam int unsigned ADDR_DRV_AMP = 'h08;
  localparam int unsigned ADDR_REF_SEL = 'h09;
  localparam int unsigned ADDR_GAIN0 = 'h0A;
  localparam int unsigned ADDR_GAIN1 = 'h0B;
  localparam int unsigned ADDR_GAIN2 = 'h0C;
  localparam int unsigned ADDR_MU = 'h0D;
  localparam int unsigned N_ADDRESSES = 'h20;

  localparam int unsigned ID_VALUE = 'h5E4D;

  // tag, packed like tag_t of sonora_pkg so that tag bits compare directly
  typedef struct packed {
    logic [3:0] discarded;
    logic       last;
    logic [2:0] scan;
    logic       epoch;
    logic       calibrate;
    logic       freq_sel;
    logic [3:0] mu;
    logic [7:0] phase;
    logic [7:0] index;
    logic [1:0] window;
    logic [3:0] group;
  } model_tag_t;

  typedef struct packed {
    logic        run;
    logic        calibrate;
    logic        freq_sel;
    logic [15:0] freq0;
    logic [15:0] freq1;
    logic [7:0]  burst_len;
    logic [7:0]  listen_len;
    logic [7:0]  idle_len;
    logic [1:0]  afe_lat;
    logic [7:0]  drv_amp;
    logic [14:0] ref_sel;
    logic [39:0] gain;
    logic [3:0]  mu;
  } model_settings_t;

  typedef logic signed [11:0] sample_set_t [10];

  // where a report went in the report and waiting registers
  localparam int REPORT_DROPPED = 0;
  localparam int REPORT_TO_REGISTER = 1;
  localparam int REPORT_TO_WAITING = 2;
  localparam int REPORT_REPLACED = 3;

  // arithmetic helpers
  function automatic longint saturate_signed(longint value, int bits);
    longint high;
    longint low;
    high = (longint'(1) <<< (bits - 1)) - 1;
    low = -high - 1;
    if (value > high)
      return high;
    if (value < low)
      return low;
    return value;
  endfunction

  function automatic longint saturate_unsigned(longint value, int bits);
    longint high;
    high = (longint'(1) <<< bits) - 1;
    if (value > high)
      return high;
    if (value < 0)
      return 0;
    return value;
  endfunction

  function automatic longint round_shift(longint value, int shift);
    return (value + (longint'(1) <<< (shift - 1))) >>> shift;
  endfunction

  function automatic longint magnitude(longint value);
    return (value < 0) ? -value : value;
  endfunction

  class sonora_model;

    // windows
    localparam logic [1:0] WINDOW_BURST = 2'd0;
    localparam logic [1:0] WINDOW_LISTEN = 2'd1;
    localparam logic [1:0] WINDOW_IDLE = 2'd2;
    localparam logic [1:0] WINDOW_STOPPED = 2'd3;

    // sizes
    localparam int N_COIL_CHANNELS = 8;
    localparam int N_GROUPS = 16;
    localparam int N_COILS = 128;
    localparam int AXIS_COILS = 64;
    localparam int N_REFS = 2;
    localparam int N_TAPS = 8;
    localparam int TAG_HISTORY = 4;

    // constant tables
    int sin8 [256];
    int cos8 [256];
    int bin_step [8];

    // ring registers
    int unsigned registers [N_ADDRESSES];

    // settings transfer and sequencer (afe domain)
    model_settings_t shadow;
    model_settings_t active;
    bit shadow_valid;
    bit transfer_unloaded;
    bit running;
    int unsigned group;
    int unsigned index;
    int unsigned scan_count;
    bit epoch;
    model_tag_t tag_history [TAG_HISTORY];
    int unsigned pending_discards;

    // lanes (dsp domain)
    int taps [N_COILS][N_REFS][N_TAPS];
    int history [N_REFS][N_TAPS];
    int clean [N_COIL_CHANNELS];
    model_tag_t processed_tag;

    // correlator
    longint listen_i [N_COIL_CHANNELS];
    longint listen_q [N_COIL_CHANNELS];
    logic [31:0] baseline [256];
    bit baseline_valid [2];
    int amplitude [256];
    bit scan_complete;
    bit previous_valid;
    model_tag_t previous_tag;

    // noise estimator
    longint noise_i [N_COIL_CHANNELS];
    longint noise_q [N_COIL_CHANNELS];
    logic [63:0] noise_table [256];

    // counters and reports
    logic [31:0] set_count;
    logic [15:0] dropped_count;
    logic [63:0] report_queue [$];

    // report and waiting registers towards the MCU
    logic [63:0] report_register;
    logic [63:0] waiting_register;
    bit report_full;
    bit waiting_full;
    bit quiet;

    function new();
      build_tables();
      foreach (baseline[address])
        baseline[address] = '0;
      reset_ring();
      reset_afe();
      reset_dsp();
    endfunction

    function void build_tables();
      real angle;
      real value;
      for (int phase = 0; phase < 256; phase++) begin
        angle = 2.0 * 3.14159265358979323846 * real'(phase) / 256.0;
        value = 127.0 * $sin(angle);
        // round half away from zero
        if (value >= 0.0)
          sin8[phase] = int'($floor(value + 0.5));
        else
          sin8[phase] = -int'($floor(0.5 - value));
      end
      for (int phase = 0; phase < 256; phase++)
        cos8[phase] = sin8[(phase + 64) % 256];
      bin_step = '{24, 28, 32, 36, 40, 44, 48, 52};
    endfunction

    // register file

    function int unsigned register_mask(int unsigned address);
      case (address)
        ADDR_CTRL: return 'h0007;
        ADDR_FREQ0, ADDR_FREQ1: return 'hFFFF;
        ADDR_BURST_LEN, ADDR_LISTEN_LEN, ADDR_IDLE_LEN: return 'h00FF;
        ADDR_AFE_LAT: return 'h0003;
        ADDR_DRV_AMP: return 'h00FF;
        ADDR_REF_SEL: return 'h7F7F;
        ADDR_GAIN0, ADDR_GAIN1: return 'hFFFF;
        ADDR_GAIN2: return 'h00FF;
        ADDR_MU: return 'h000F;
        default: return 0;
      endcase
    endfunction

    function int unsigned reset_value(int unsigned address);
      case (address)
        ADDR_ID: return ID_VALUE;
        ADDR_FREQ0: return 'h02AB;
        ADDR_FREQ1: return 'h0300;
        ADDR_BURST_LEN: return 'h0010;
        ADDR_LISTEN_LEN: return 'h0020;
        ADDR_IDLE_LEN: return 'h0010;
        ADDR_AFE_LAT: return 'h0001;
        ADDR_DRV_AMP: return 'h0080;
        ADDR_REF_SEL: return 'h7F3F;
        ADDR_GAIN0, ADDR_GAIN1: return 'h8888;
        ADDR_GAIN2: return 'h0088;
        ADDR_MU: return 'h0008;
        default: return 0;
      endcase
    endfunction

    function model_settings_t settings_from(int unsigned image [N_ADDRESSES]);
      model_settings_t settings;
      settings.run = image[ADDR_CTRL][0];
      settings.calibrate = image[ADDR_CTRL][1];
      settings.freq_sel = image[ADDR_CTRL][2];
      settings.freq0 = image[ADDR_FREQ0][15:0];
      settings.freq1 = image[ADDR_FREQ1][15:0];
      settings.burst_len = image[ADDR_BURST_LEN][7:0];
      settings.listen_len = image[ADDR_LISTEN_LEN][7:0];
      settings.idle_len = image[ADDR_IDLE_LEN][7:0];
      settings.afe_lat = image[ADDR_AFE_LAT][1:0];
      settings.drv_amp = image[ADDR_DRV_AMP][7:0];
      settings.ref_sel = image[ADDR_REF_SEL][14:0];
      settings.gain = {image[ADDR_GAIN2][7:0], image[ADDR_GAIN1][15:0], image[ADDR_GAIN0][15:0]};
      settings.mu = image[ADDR_MU][3:0];
      return settings;
    endfunction

    function void write_reg(int unsigned addr, int unsigned data);
      int unsigned mask;
      if (addr >= N_ADDRESSES)
        return;
      mask = register_mask(addr);
      if (mask == 0)
        return;
      registers[addr] = data & mask;
      settings_resent();
    endfunction

    function int unsigned read_reg(int unsigned addr);
      if (addr >= N_ADDRESSES)
        return 0;
      return registers[addr];
    endfunction

    function void settings_resent();
      shadow = settings_from(registers);
      shadow_valid = 1;
      transfer_unloaded = 1;
    endfunction

    // resets

    function void reset_ring();
      foreach (registers[address])
        registers[address] = reset_value(address);
      shadow_valid = 0;
    endfunction

    function void reset_afe();
      shadow = '0;
      shadow_valid = 0;
      transfer_unloaded = 0;
      active = '0;
      running = 0;
      group = 0;
      index = 0;
      scan_count = 0;
      epoch = 0;
      pending_discards = 0;
      foreach (tag_history[position])
        tag_history[position] = sequencer_tag();
    endfunction

    function void reset_dsp();
      foreach (taps[coil, r, k])
        taps[coil][r][k] = 0;
      foreach (history[r, k])
        history[r][k] = 0;
      foreach (clean[channel])
        clean[channel] = 0;
      processed_tag = '0;
      foreach (listen_i[channel]) begin
        listen_i[channel] = 0;
        listen_q[channel] = 0;
        noise_i[channel] = 0;
        noise_q[channel] = 0;
      end
      foreach (amplitude[address])
        amplitude[address] = 0;
      foreach (noise_table[address])
        noise_table[address] = '0;
      baseline_valid[0] = 0;
      baseline_valid[1] = 0;
      scan_complete = 0;
      previous_valid = 0;
      previous_tag = '0;
      set_count = '0;
      dropped_count = '0;
      report_queue.delete();
      clear_reports();
    endfunction

    // sequencer

    function int unsigned group_length();
      return int'(active.burst_len) + int'(active.listen_len) + int'(active.idle_len);
    endfunction

    function logic [1:0] window_of(int unsigned position);
      if (position < int'(active.burst_len))
        return WINDOW_BURST;
      if (position < int'(active.burst_len) + int'(active.listen_len))
        return WINDOW_LISTEN;
      return WINDOW_IDLE;
    endfunction

    function bit last_of(int unsigned position);
      return position + 1 == int'(active.burst_len)
          || position + 1 == int'(active.burst_len) + int'(active.listen_len)
          || position + 1 == group_length();
    endfunction

    function int unsigned increment();
      return active.freq_sel ? int'(active.freq1) : int'(active.freq0);
    endfunction

    function model_tag_t sequencer_tag();
      model_tag_t tag;
      tag = '0;
      tag.mu = active.mu;
      tag.freq_sel = active.freq_sel;
      tag.calibrate = active.calibrate;
      tag.epoch = epoch;
      tag.scan = scan_count[2:0];

      // A stopped set names group 0 and carries the active MU, so the lanes
      // go on adapting the taps of group 0 while the sequencer is stopped.
      if (!running) begin
        tag.window = WINDOW_STOPPED;
        return tag;
      end
      tag.group = group[3:0];
      tag.window = window_of(index);
      tag.index = index[7:0];
      tag.last = last_of(index);
      // NCO cleared at the burst start, 16 clk_afe cycles per tick
      tag.phase = 8'(((16 * index * increment()) % 65536) >> 8);
      return tag;
    endfunction

    function bit at_scan_end();
      return running && group == N_GROUPS - 1 && index + 1 >= group_length();
    endfunction

    function void advance_sequencer();
      if (running && !at_scan_end()) begin
        if (index + 1 >= group_length()) begin
          group++;
          index = 0;
        end else begin
          index++;
        end
      end else if (shadow_valid && shadow.run) begin
        active = shadow;
        if (transfer_unloaded)
          epoch = !epoch;
        transfer_unloaded = 0;
        scan_count = (scan_count + 1) % 8;
        running = 1;
        group = 0;
        index = 0;
      end else begin
        running = 0;
        group = 0;
        index = 0;
      end

      for (int position = TAG_HISTORY - 1; position > 0; position--)
        tag_history[position] = tag_history[position - 1];
      tag_history[0] = sequencer_tag();
    endfunction

    // lanes

    function void process_lanes(model_tag_t tag, sample_set_t samples);
      longint accumulator;
      int filtered;
      int error;
      int step;
      int coil;

      for (int r = 0; r < N_REFS; r++) begin
        for (int k = N_TAPS - 1; k > 0; k--)
          history[r][k] = history[r][k - 1];
        history[r][0] = int'(samples[N_COIL_CHANNELS + r]);
      end

      for (int channel = 0; channel < N_COIL_CHANNELS; channel++) begin
        coil = 8 * int'(tag.group) + channel;

        accumulator = 0;
        for (int r = 0; r < N_REFS; r++)
          for (int k = 0; k < N_TAPS; k++)
            accumulator += longint'(taps[coil][r][k]) * longint'(history[r][k]);
        filtered = int'(round_shift(accumulator, 15));
        error = int'(saturate_signed(longint'(samples[channel]) - longint'(filtered), 12));
        clean[channel] = error;

        for (int r = 0; r < N_REFS; r++)
          for (int k = 0; k < N_TAPS; k++) begin
            if (tag.mu == 0)
              step = 0;
            else
              step = int'(round_shift(longint'(error) * longint'(history[r][k]), int'(tag.mu)));
            taps[coil][r][k] = int'(saturate_signed(longint'(taps[coil][r][k]) + longint'(step), 16));
          end
      end
    endfunction

    // scan completeness and calibration start

    function bit is_scan_start(model_tag_t tag);
      return tag.window == WINDOW_BURST && tag.group == 0 && tag.index == 0;
    endfunction

    function bit is_successor(model_tag_t tag);
      if (!previous_valid)
        return 0;
      if (previous_tag.window == WINDOW_STOPPED || tag.window == WINDOW_STOPPED)
        return 0;
      if (tag.group == previous_tag.group && int'(tag.index) == int'(previous_tag.index) + 1)
        return 1;
      return previous_tag.window == WINDOW_IDLE && previous_tag.last
          && int'(tag.group) == int'(previous_tag.group) + 1 && tag.index == 0;
    endfunction

    function void track_scan(model_tag_t tag);
      if (is_scan_start(tag)) begin
        scan_complete = (tag.discarded == 0);
        if (tag.calibrate)
          baseline_valid[tag.freq_sel] = 0;
      end else if (!is_successor(tag) || tag.discarded != 0) begin
        scan_complete = 0;
      end
      previous_tag = tag;
      previous_valid = 1;
    endfunction

    // correlator

    function void correlate(model_tag_t tag);
      if (tag.window != WINDOW_LISTEN) begin
        foreach (listen_i[channel]) begin
          listen_i[channel] = 0;
          listen_q[channel] = 0;
        end
        return;
      end

      foreach (listen_i[channel]) begin
        listen_i[channel] += longint'(clean[channel]) * longint'(cos8[tag.phase]);
        listen_q[channel] += longint'(clean[channel]) * longint'(sin8[tag.phase]);
      end

      if (tag.last)
        end_listen_window(tag);
    endfunction

    function void end_listen_window(model_tag_t tag);
      int in_phase;
      int quadrature;
      int base_in_phase;
      int base_quadrature;
      int distance_i;
      int distance_q;
      int larger;
      int smaller;
      int coil;
      int base_address;

      for (int channel = 0; channel < N_COIL_CHANNELS; channel++) begin
        coil = 8 * int'(tag.group) + channel;
        base_address = 128 * int'(tag.freq_sel) + coil;
        in_phase = int'(saturate_signed(listen_i[channel] >>> 6, 16));
        quadrature = int'(saturate_signed(listen_q[channel] >>> 6, 16));

        if (tag.calibrate) begin
          baseline[base_address] = {16'(quadrature), 16'(in_phase)};
          continue;
        end

        if (baseline_valid[tag.freq_sel]) begin
          base_in_phase = int'($signed(baseline[base_address][15:0]));
          base_quadrature = int'($signed(baseline[base_address][31:16]));
        end else begin
          base_in_phase = 0;
          base_quadrature = 0;
        end
        distance_i = int'(magnitude(longint'(in_phase) - longint'(base_in_phase)));
        distance_q = int'(magnitude(longint'(quadrature) - longint'(base_quadrature)));
        larger = (distance_i > distance_q) ? distance_i : distance_q;
        smaller = (distance_i > distance_q) ? distance_q : distance_i;
        amplitude[128 * int'(tag.scan[0]) + coil] = larger + (smaller >> 1);
      end
    endfunction

    // noise estimator

    function void estimate_noise(model_tag_t tag);
      int bin;
      int phase;
      int in_phase;
      int quadrature;
      longint power;
      int coil;
      int address;
      longint bin_value;

      if (tag.window != WINDOW_IDLE) begin
        foreach (noise_i[channel]) begin
          noise_i[channel] = 0;
          noise_q[channel] = 0;
        end
        return;
      end

      bin = int'(tag.scan) % 8;
      phase = (int'(tag.index) * bin_step[bin]) % 256;
      foreach (noise_i[channel]) begin
        noise_i[channel] += longint'(clean[channel]) * longint'(cos8[phase]);
        noise_q[channel] += longint'(clean[channel]) * longint'(sin8[phase]);
      end

      if (!tag.last)
        return;

      for (int channel = 0; channel < N_COIL_CHANNELS; channel++) begin
        coil = 8 * int'(tag.group) + channel;
        address = 2 * coil + bin / 4;
        in_phase = int'(saturate_signed(noise_i[channel] >>> 6, 16));
        quadrature = int'(saturate_signed(noise_q[channel] >>> 6, 16));
        power = saturate_unsigned(
            (longint'(in_phase) * in_phase + longint'(quadrature) * quadrature) >> 15, 16);
        bin_value = longint'(noise_table[address][16 * (bin % 4) +: 16]);
        noise_table[address][16 * (bin % 4) +: 16] = 16'(saturate_unsigned(bin_value + power, 16));
      end
    endfunction

    // centroid

    function void locate_axis(int half, int axis, output bit pen, output int position,
                              output int peak_amplitude);
      int base;
      int peak;
      longint centre;
      longint left;
      longint right;
      longint numerator;
      longint denominator;
      longint offset;

      base = 128 * half + AXIS_COILS * axis;
      peak = 0;
      for (int coil = 1; coil < AXIS_COILS; coil++)
        if (amplitude[base + coil] > amplitude[base + peak])
          peak = coil;

      centre = longint'(amplitude[base + peak]);
      left = (peak > 0) ? longint'(amplitude[base + peak - 1]) : 0;
      right = (peak < AXIS_COILS - 1) ? longint'(amplitude[base + peak + 1]) : 0;
      numerator = right - left;
      denominator = 2 * (2 * centre - left - right);
      peak_amplitude = int'(centre);

      if (denominator <= 0) begin
        pen = 0;
        position = 0;
        return;
      end

      offset = (magnitude(numerator) * 256) / denominator;
      if (offset > 128)
        offset = 128;
      if (numerator < 0)
        offset = -offset;
      pen = 1;
      position = 256 * peak + int'(offset);
    endfunction

    function logic [63:0] centroid_report(int half, bit complete, bit calibrate, bit freq_sel,
                                          logic [2:0] scan);
      logic [63:0] report;
      bit pen_x;
      bit pen_y;
      int position_x;
      int position_y;
      int peak_x;
      int peak_y;
      bit valid;

      valid = complete && !calibrate && baseline_valid[freq_sel];
      report = '0;
      report[63] = valid;
      report[61] = calibrate;
      report[58] = freq_sel;
      report[57:56] = scan[1:0];
      if (!valid)
        return report;

      locate_axis(half, 0, pen_x, position_x, peak_x);
      locate_axis(half, 1, pen_y, position_y, peak_y);
      report[60] = pen_x;
      report[59] = pen_y;
      report[55:44] = 12'(peak_x >> 5);
      report[43:32] = 12'(peak_y >> 5);
      report[31:16] = 16'(position_x);
      report[15:0] = 16'(position_y);
      return report;
    endfunction

    function void end_scan(model_tag_t tag);
      if (tag.calibrate && scan_complete)
        baseline_valid[tag.freq_sel] = 1;
      report_queue.push_back(centroid_report(int'(tag.scan[0]), scan_complete, tag.calibrate,
                                             tag.freq_sel, tag.scan));
    endfunction

    // one sample set

    function void process_set(model_tag_t tag, sample_set_t samples);
      processed_tag = tag;
      set_count = set_count + 1;
      dropped_count = 16'(saturate_unsigned(longint'(dropped_count) + longint'(tag.discarded), 16));

      process_lanes(tag, samples);
      track_scan(tag);
      correlate(tag);
      estimate_noise(tag);

      if (tag.window == WINDOW_LISTEN && tag.last && tag.group == 4'(N_GROUPS - 1))
        end_scan(tag);
    endfunction

    function model_tag_t delivered_tag();
      return tag_history[active.afe_lat];
    endfunction

    function void tick(logic signed [11:0] samples [10], bit processed = 1);
      model_tag_t tag;
      advance_sequencer();
      if (!processed) begin
        if (pending_discards < 15)
          pending_discards++;
        return;
      end
      tag = delivered_tag();
      tag.discarded = pending_discards[3:0];
      pending_discards = 0;
      process_set(tag, samples);
    endfunction

    // A set that was written into the FIFO and lost there by a reset. Its
    // discarded count is lost with it and the next set shows the gap.
    function void tick_lost();
      advance_sequencer();
      pending_discards = 0;
    endfunction

    // sequencer state

    function int unsigned cur_group();
      return group;
    endfunction

    function int unsigned cur_window();
      return running ? int'(window_of(index)) : int'(WINDOW_STOPPED);
    endfunction

    function int unsigned cur_index();
      return index;
    endfunction

    function bit driving();
      return running && window_of(index) == WINDOW_BURST;
    endfunction

    function int unsigned drive_increment();
      return increment();
    endfunction

    // outputs to the front end, as they stand until the next tick

    function logic [15:0] select_group();
      return running ? 16'(1 << group) : 16'h0000;
    endfunction

    function logic [6:0] select_ref0();
      return running ? active.ref_sel[6:0] : shadow.ref_sel[6:0];
    endfunction

    function logic [6:0] select_ref1();
      return running ? active.ref_sel[14:8] : shadow.ref_sel[14:8];
    endfunction

    function logic [39:0] gain();
      return running ? active.gain : shadow.gain;
    endfunction

    function logic [7:0] drive_amplitude();
      return driving() ? active.drv_amp : 8'h00;
    endfunction

    function logic [63:0] cur_tag_bits();
      return 64'(tag_history[0]);
    endfunction

    function int unsigned ticks_to_scan_end();
      int unsigned latency;
      latency = int'(active.afe_lat);
      if (running)
        return (N_GROUPS - 1 - group) * group_length() + (group_length() - 1 - index) + latency;
      for (int unsigned position = 0; position < latency; position++)
        if (tag_history[position].window != WINDOW_STOPPED)
          return latency - position;
      return 0;
    endfunction

    function logic [63:0] last_tag_bits();
      return 64'(processed_tag);
    endfunction

    // results

    function int reports_pending();
      return report_queue.size();
    endfunction

    function logic [63:0] pop_report();
      if (report_queue.size() == 0)
        return '0;
      return report_queue.pop_front();
    endfunction

    // report and waiting registers

    function bit no_pen(logic [63:0] report);
      return report[63] && !report[60] && !report[59];
    endfunction

    // A report from the centroid, placed after any take by the MCU in the
    // same cycle. While quiet is set a no-pen report is dropped and changes
    // nothing, not even the overrun bit.
    function int queue_report(logic [63:0] report);
      int placed;
      if (quiet && no_pen(report))
        return REPORT_DROPPED;

      if (!report_full) begin
        report_register = report;
        report_full = 1;
        placed = REPORT_TO_REGISTER;
      end else if (!waiting_full) begin
        waiting_register = report;
        waiting_full = 1;
        placed = REPORT_TO_WAITING;
      end else begin
        waiting_register = report | (64'b1 << 62);
        placed = REPORT_REPLACED;
      end

      // quiet
      if (no_pen(report))
        quiet = 1;
      else if (report[63] || placed == REPORT_REPLACED)
        quiet = 0;
      return placed;
    endfunction

    // the MCU takes the report register and the waiting report moves up
    function logic [63:0] take_report();
      logic [63:0] report;
      report = report_register;
      report_register = waiting_register;
      report_full = waiting_full;
      waiting_full = 0;
      return report;
    endfunction

    // a clk_dsp reset empties both registers and clears quiet
    function void clear_reports();
      report_register = '0;
      waiting_register = '0;
      report_full = 0;
      waiting_full = 0;
      quiet = 0;
    endfunction

    function logic [63:0] noise_read_clear(int unsigned addr);
      logic [63:0] word;
      word = noise_table[addr % 256];
      noise_table[addr % 256] = '0;
      return word;
    endfunction

    function logic [63:0] noise_word(int unsigned addr);
      return noise_table[addr % 256];
    endfunction

    function logic [31:0] baseline_word(int unsigned addr);
      return baseline[addr % 256];
    endfunction

    function int amplitude_word(int unsigned addr);
      return amplitude[addr % 256];
    endfunction

    function logic [31:0] sets_processed();
      return set_count;
    endfunction

    function logic [15:0] dropped();
      return dropped_count;
    endfunction

    function logic [1:0] base_valid();
      return {baseline_valid[1], baseline_valid[0]};
    endfunction

    function logic [63:0] status_word();
      return {13'b0, 1'b1, baseline_valid[1], baseline_valid[0], dropped_count, set_count};
    endfunction

    function logic signed [15:0] tap(int unsigned coil, int unsigned r, int unsigned k);
      return 16'(taps[coil % N_COILS][r % N_REFS][k % N_TAPS]);
    endfunction

    function logic signed [11:0] last_clean(int unsigned channel);
      if (channel >= N_COIL_CHANNELS)
        return '0;
      return 12'(clean[channel]);
    endfunction

    function bit complete();
      return scan_complete;
    endfunction

  endclass

endpackage
