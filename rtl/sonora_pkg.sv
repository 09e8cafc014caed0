// Sonora-EMR shared parameters and types

package sonora_pkg;

  // lane count, chosen at the first synthesis
  localparam int N_LANES = 4;

  // LMS filter of each channel
  localparam int N_REFS = 2;
  localparam int N_TAPS = 8;

  // windows of a group
  localparam logic [1:0] WINDOW_BURST = 2'd0;
  localparam logic [1:0] WINDOW_LISTEN = 2'd1;
  localparam logic [1:0] WINDOW_IDLE = 2'd2;
  localparam logic [1:0] WINDOW_STOPPED = 2'd3;

  // tag that travels with each sample set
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
  } tag_t;

  // settings sent from the ring to the sequencer's shadow copy
  typedef struct packed {
    logic [3:0]  mu;
    logic [39:0] gain;
    logic [13:0] ref_sel;
    logic [7:0]  drv_amp;
    logic [1:0]  afe_lat;
    logic [7:0]  idle_len;
    logic [7:0]  listen_len;
    logic [7:0]  burst_len;
    logic [15:0] freq1;
    logic [15:0] freq0;
    logic        freq_sel;
    logic        calibrate;
    logic        run;
  } settings_t;

endpackage
