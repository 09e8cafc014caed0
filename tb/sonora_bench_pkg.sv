`timescale 1ns / 1ps

// Coil, pen and interference stimulus for the Sonora-EMR testbench.

package sonora_bench_pkg;

  typedef logic signed [11:0] sample_set_t [10];

  localparam real PI = 3.14159265358979323846;
  localparam real AFE_HZ = 48.0e6;
  localparam real SET_HZ = 3.0e6;

  function automatic logic signed [11:0] to_sample(real value);
    longint rounded;
    rounded = longint'($floor(value + 0.5));
    if (rounded > 2047)
      rounded = 2047;
    if (rounded < -2048)
      rounded = -2048;
    return 12'(rounded);
  endfunction

  function automatic int group_of(logic [15:0] one_hot);
    for (int group = 0; group < 16; group++)
      if (one_hot == 16'(1) << group)
        return group;
    return -1;
  endfunction

  function automatic real pen_profile(real distance, real width);
    return $exp(-(distance * distance) / (2.0 * width * width));
  endfunction

  // A linear congruential source, so that every run repeats exactly.
  class random_source;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      void'(next());
    endfunction

    function int unsigned next();
      state = state * 64'd6364136223846793005 + 64'd1442695040888963407;
      return 32'(state >> 33);
    endfunction

    function real uniform();
      return real'(next()) / 2147483648.0;
    endfunction

    function int range(int low, int high);
      return low + int'(next() % 32'(high - low + 1));
    endfunction

    function real normal();
      real first;
      real second;
      first = uniform();
      second = uniform();
      if (first < 1.0e-12)
        first = 1.0e-12;
      return $sqrt(-2.0 * $ln(first)) * $cos(2.0 * PI * second);
    endfunction
  endclass

  // Pen resonator, the coils' own ring-down and the display and mains
  // interference, stepped once per clk_afe cycle with the drive that the
  // design puts out.
  class coil_scene;
    random_source random;

    // pen
    bit  pen_present;
    real pen_x;
    real pen_y;
    real pen_width;
    real pen_re;
    real pen_im;
    real pen_turn_re;
    real pen_turn_im;
    real pen_coupling;
    real pen_pickup;

    // coils' own ring-down after a burst, removed by the baselines
    real coil_re;
    real coil_im;
    real coil_turn_re;
    real coil_turn_im;
    real coil_pickup [128];
    real coil_angle_re [128];
    real coil_angle_im [128];
    int  driven_group;

    // interference
    real noise_level;
    real white_level;
    real tone_amplitude [4];
    real tone_step [4];
    real tone_phase [4];
    real leak [128][2][4];
    real reference_history [2][4];

    function new(longint unsigned seed);
      real angle;
      random = new(seed);

      pen_present = 0;
      pen_x = 32.0;
      pen_y = 32.0;
      pen_width = 1.2;
      pen_re = 0.0;
      pen_im = 0.0;
      set_pen_tuning(520.0e3, 1.5e-6);
      pen_coupling = 1.0;
      pen_pickup = 9.0;

      coil_re = 0.0;
      coil_im = 0.0;
      angle = 2.0 * PI * 500.0e3 / AFE_HZ;
      coil_turn_re = $exp(-1.0 / (AFE_HZ * 0.6e-6)) * $cos(angle);
      coil_turn_im = $exp(-1.0 / (AFE_HZ * 0.6e-6)) * $sin(angle);
      foreach (coil_pickup[coil]) begin
        coil_pickup[coil] = 2.0 + 4.0 * random.uniform();
        angle = 2.0 * PI * random.uniform();
        coil_angle_re[coil] = $cos(angle);
        coil_angle_im[coil] = $sin(angle);
      end
      driven_group = -1;

      noise_level = 0.5;
      white_level = 2.0;
      tone_amplitude = '{260.0, 110.0, 230.0, 90.0};
      tone_step[0] = 2.0 * PI * 71.3e3 / SET_HZ;
      tone_step[1] = 2.0 * PI * 290.0e3 / SET_HZ;
      tone_step[2] = 2.0 * PI * 1.2e3 / SET_HZ;
      tone_step[3] = 2.0 * PI * 181.0e3 / SET_HZ;
      foreach (tone_phase[tone])
        tone_phase[tone] = 2.0 * PI * random.uniform();
      foreach (leak[coil, r, k])
        leak[coil][r][k] = (0.24 * random.uniform() - 0.12) / real'(1 + 2 * k);
      foreach (reference_history[r, k])
        reference_history[r][k] = 0.0;
    endfunction

    function void set_pen_tuning(real frequency, real decay_time);
      real angle;
      real decay;
      angle = 2.0 * PI * frequency / AFE_HZ;
      decay = $exp(-1.0 / (AFE_HZ * decay_time));
      pen_turn_re = decay * $cos(angle);
      pen_turn_im = decay * $sin(angle);
    endfunction

    function real coil_distance(int coil);
      real position;
      position = real'(coil % 64);
      return (coil < 64) ? position - pen_x : position - pen_y;
    endfunction

    // one clk_afe cycle with the design's drive outputs
    function void step(bit drive_p, bit drive_n, logic [7:0] drive_amp, logic [15:0] select);
      real drive;
      real excitation;
      real next_re;
      real next_im;
      int group;

      group = group_of(select);
      drive = (real'(drive_p) - real'(drive_n)) * real'(drive_amp) / 128.0;

      excitation = 0.0;
      if (pen_present && group >= 0)
        for (int channel = 0; channel < 8; channel++)
          excitation += pen_profile(coil_distance(8 * group + channel), pen_width);

      next_re = pen_re * pen_turn_re - pen_im * pen_turn_im + drive * excitation * pen_coupling;
      next_im = pen_re * pen_turn_im + pen_im * pen_turn_re;
      pen_re = next_re;
      pen_im = next_im;

      if (group != driven_group) begin
        coil_re = 0.0;
        coil_im = 0.0;
        driven_group = group;
      end
      next_re = coil_re * coil_turn_re - coil_im * coil_turn_im + drive;
      next_im = coil_re * coil_turn_im + coil_im * coil_turn_re;
      coil_re = next_re;
      coil_im = next_im;
    endfunction

    // the ten channels as the front end converts them now
    function sample_set_t capture(logic [15:0] select);
      sample_set_t samples;
      real coupled [2];
      real value;
      int group;
      int coil;

      for (int tone = 0; tone < 4; tone++) begin
        tone_phase[tone] += tone_step[tone];
        if (tone_phase[tone] > 2.0 * PI)
          tone_phase[tone] -= 2.0 * PI;
      end
      coupled[0] = noise_level * (tone_amplitude[0] * $sin(tone_phase[0])
                                    + tone_amplitude[1] * $sin(tone_phase[1]))
                     + white_level * random.normal();
      coupled[1] = noise_level * (tone_amplitude[2] * $sin(tone_phase[2])
                                    + tone_amplitude[3] * $sin(tone_phase[3]))
                     + white_level * random.normal();
      for (int r = 0; r < 2; r++) begin
        for (int k = 3; k > 0; k--)
          reference_history[r][k] = reference_history[r][k - 1];
        reference_history[r][0] = coupled[r];
      end

      group = group_of(select);
      for (int channel = 0; channel < 8; channel++) begin
        if (group < 0) begin
          samples[channel] = '0;
          continue;
        end
        coil = 8 * group + channel;
        value = white_level * random.normal();
        if (pen_present)
          value += pen_pickup * pen_profile(coil_distance(coil), pen_width) * pen_re;
        value += coil_pickup[coil] * (coil_re * coil_angle_re[coil] - coil_im * coil_angle_im[coil]);
        for (int r = 0; r < 2; r++)
          for (int k = 0; k < 4; k++)
            value += leak[coil][r][k] * reference_history[r][k];
        samples[channel] = to_sample(value);
      end
      samples[8] = to_sample(coupled[0]);
      samples[9] = to_sample(coupled[1]);
      return samples;
    endfunction
  endclass

endpackage
