// Sonora-EMR pen scanner engine

module sonora
  import sonora_pkg::*;
(
  // clocks, resets and test
  input  logic         clk_dsp,
  input  logic         scan_clk,
  input  logic         rst_dsp_n,
  input  logic         tst_mode,
  input  logic         scan_en,
  input  logic         tst_trig_dsp,
  input  logic         tst_trig_afe,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  // MCU reports
  output logic [63:0]  rpt_data,
  output logic         rpt_valid,
  input  logic         rpt_ready,

  // coil front end
  input  logic         clk_afe,
  input  logic         rst_afe_n,
  input  logic [119:0] afe_smp,
  input  logic         afe_smp_valid,
  output logic         afe_drv_p,
  output logic         afe_drv_n,
  output logic [7:0]   afe_drv_amp,
  output logic [15:0]  afe_sel_grp,
  output logic [6:0]   afe_sel_ref0,
  output logic [6:0]   afe_sel_ref1,
  output logic [39:0]  afe_gain,

  // configuration ring
  input  logic         clk_ring,
  input  logic         rst_ring_n,
  input  logic [7:0]   cfg_in_data,
  input  logic         cfg_in_frame,
  output logic [7:0]   cfg_out_data,
  output logic         cfg_out_frame
);

  logic clk_dsp_root;
  logic clk_afe_root;
  logic clk_ring_root;
  logic rst_dsp_sync_n;
  logic rst_afe_sync_n;
  logic rst_ring_sync_n;

  // Scan chains are stitched in the layout
  assign scan_out = '0;

  // clock controllers
  occ u_occ_dsp (
    .clk_func (clk_dsp),
    .scan_clk (scan_clk),
    .tst_mode (tst_mode),
    .scan_en  (scan_en),
    .trig     (tst_trig_dsp),
    .rst_n    (rst_dsp_sync_n),
    .clk_out  (clk_dsp_root)
  );

  occ u_occ_afe (
    .clk_func (clk_afe),
    .scan_clk (scan_clk),
    .tst_mode (tst_mode),
    .scan_en  (scan_en),
    .trig     (tst_trig_afe),
    .rst_n    (rst_afe_sync_n),
    .clk_out  (clk_afe_root)
  );

  ring_clk_mux u_ring_mux (
    .clk_ring (clk_ring),
    .scan_clk (scan_clk),
    .tst_mode (tst_mode),
    .clk_out  (clk_ring_root)
  );

  // reset synchronizers
  reset_sync u_rst_dsp (
    .clk        (clk_dsp_root),
    .rst_n      (rst_dsp_n),
    .test_rst_n (rst_dsp_n),
    .tst_mode   (tst_mode),
    .scan_en    (scan_en),
    .rst_sync_n (rst_dsp_sync_n)
  );

  reset_sync u_rst_afe (
    .clk        (clk_afe_root),
    .rst_n      (rst_afe_n),
    .test_rst_n (rst_dsp_n),
    .tst_mode   (tst_mode),
    .scan_en    (scan_en),
    .rst_sync_n (rst_afe_sync_n)
  );

  reset_sync u_rst_ring (
    .clk        (clk_ring_root),
    .rst_n      (rst_ring_n),
    .test_rst_n (rst_dsp_n),
    .tst_mode   (tst_mode),
    .scan_en    (scan_en),
    .rst_sync_n (rst_ring_sync_n)
  );

  // front end and sequencer
  logic      tick;
  tag_t      seq_tag;
  logic      settings_req;
  settings_t settings_data;
  logic      settings_ack;
  logic      shadow_valid;
  logic      ring_reset_flag;

  exc_seq u_seq (
    .clk             (clk_afe_root),
    .rst_n           (rst_afe_sync_n),
    .tick            (tick),
    .seq_tag         (seq_tag),
    .settings_req    (settings_req),
    .settings_data   (settings_data),
    .settings_ack    (settings_ack),
    .shadow_valid    (shadow_valid),
    .ring_reset_flag (ring_reset_flag),
    .afe_drv_p       (afe_drv_p),
    .afe_drv_n       (afe_drv_n),
    .afe_drv_amp     (afe_drv_amp),
    .afe_sel_grp     (afe_sel_grp),
    .afe_sel_ref0    (afe_sel_ref0),
    .afe_sel_ref1    (afe_sel_ref1),
    .afe_gain        (afe_gain)
  );

  logic         dsp_ready;
  logic         rd_valid;
  logic         rd_pop;
  logic [119:0] rd_samples;
  tag_t         rd_tag;

  afe_rx u_rx (
    .clk_afe       (clk_afe_root),
    .rst_afe_n     (rst_afe_sync_n),
    .clk_dsp       (clk_dsp_root),
    .rst_dsp_n     (rst_dsp_sync_n),
    .afe_smp       (afe_smp),
    .afe_smp_valid (afe_smp_valid),
    .tick          (tick),
    .seq_tag       (seq_tag),
    .dsp_ready     (dsp_ready),
    .rd_valid      (rd_valid),
    .rd_pop        (rd_pop),
    .rd_samples    (rd_samples),
    .rd_tag        (rd_tag)
  );

  // configuration ring
  logic        tbl_req;
  logic [1:0]  tbl_sel;
  logic [7:0]  tbl_addr;
  logic        tbl_ack;
  logic [63:0] tbl_data;

  ring_if u_ring (
    .clk             (clk_ring_root),
    .rst_n           (rst_ring_sync_n),
    .cfg_in_data     (cfg_in_data),
    .cfg_in_frame    (cfg_in_frame),
    .cfg_out_data    (cfg_out_data),
    .cfg_out_frame   (cfg_out_frame),
    .settings_req    (settings_req),
    .settings_data   (settings_data),
    .settings_ack    (settings_ack),
    .shadow_valid    (shadow_valid),
    .ring_reset_flag (ring_reset_flag),
    .tbl_req         (tbl_req),
    .tbl_sel         (tbl_sel),
    .tbl_addr        (tbl_addr),
    .tbl_ack         (tbl_ack),
    .tbl_data        (tbl_data),
    .dsp_ready       (dsp_ready)
  );

  // lane control and reference histories
  logic        clear_active;
  logic [7:0]  clear_addr;
  logic        clean_valid;
  logic [95:0] clean_samples;
  tag_t        clean_tag;
  logic [31:0] sets_count;
  logic [15:0] dropped_count;
  logic        lane_start;
  logic [3:0]  lane_group;
  logic [3:0]  lane_mu;
  logic [95:0] lane_samples;
  logic [95:0] lane_clean;
  logic        ref_shift;
  logic [23:0] ref_samples;
  logic [3:0]  ref_word;
  logic [11:0] ref_stream;

  lane_ctl u_lctl (
    .clk           (clk_dsp_root),
    .rst_n         (rst_dsp_sync_n),
    .scan_en       (scan_en),
    .rd_valid      (rd_valid),
    .rd_pop        (rd_pop),
    .rd_samples    (rd_samples),
    .rd_tag        (rd_tag),
    .dsp_ready     (dsp_ready),
    .clear_active  (clear_active),
    .clear_addr    (clear_addr),
    .clean_valid   (clean_valid),
    .clean_samples (clean_samples),
    .clean_tag     (clean_tag),
    .sets_count    (sets_count),
    .dropped_count (dropped_count),
    .lane_start    (lane_start),
    .lane_group    (lane_group),
    .lane_mu       (lane_mu),
    .lane_samples  (lane_samples),
    .lane_clean    (lane_clean),
    .ref_shift     (ref_shift),
    .ref_samples   (ref_samples),
    .ref_word      (ref_word)
  );

  ref_hist u_refs (
    .clk         (clk_dsp_root),
    .rst_n       (rst_dsp_sync_n),
    .scan_en     (scan_en),
    .ref_shift   (ref_shift),
    .ref_samples (ref_samples),
    .ref_word    (ref_word),
    .ref_stream  (ref_stream)
  );

  // canceller lanes, as an instance array so that each bank is u_lane[l].u_bank
  lms_lane u_lane [N_LANES-1:0] (
    .clk          (clk_dsp_root),
    .rst_n        (rst_dsp_sync_n),
    .scan_en      (scan_en),
    .clear_active (clear_active),
    .clear_addr   (clear_addr),
    .lane_start   (lane_start),
    .lane_group   (lane_group),
    .lane_mu      (lane_mu),
    .lane_samples (lane_samples),
    .ref_stream   (ref_stream),
    .lane_clean   (lane_clean)
  );

  // correlator, noise estimator and centroid
  logic [1:0]  base_valid;
  logic        base_read_req;
  logic [7:0]  base_read_addr;
  logic        base_read_done;
  logic [31:0] base_read_data;
  logic        amp_write;
  logic [7:0]  amp_write_addr;
  logic [16:0] amp_write_data;
  logic        scan_end;
  logic        scan_complete;
  logic        scan_baseline_valid;
  logic        scan_calibrate;
  logic        scan_freq_sel;
  logic [1:0]  scan_count;

  correlator u_corr (
    .clk                 (clk_dsp_root),
    .rst_n               (rst_dsp_sync_n),
    .scan_en             (scan_en),
    .clean_valid         (clean_valid),
    .clean_samples       (clean_samples),
    .clean_tag           (clean_tag),
    .base_valid          (base_valid),
    .base_read_req       (base_read_req),
    .base_read_addr      (base_read_addr),
    .base_read_done      (base_read_done),
    .base_read_data      (base_read_data),
    .amp_write           (amp_write),
    .amp_write_addr      (amp_write_addr),
    .amp_write_data      (amp_write_data),
    .scan_end            (scan_end),
    .scan_complete       (scan_complete),
    .scan_baseline_valid (scan_baseline_valid),
    .scan_calibrate      (scan_calibrate),
    .scan_freq_sel       (scan_freq_sel),
    .scan_count          (scan_count)
  );

  logic        noise_read_req;
  logic [7:0]  noise_read_addr;
  logic        noise_read_done;
  logic [63:0] noise_read_data;

  noise_est u_noise (
    .clk             (clk_dsp_root),
    .rst_n           (rst_dsp_sync_n),
    .scan_en         (scan_en),
    .clean_valid     (clean_valid),
    .clean_samples   (clean_samples),
    .clean_tag       (clean_tag),
    .clear_active    (clear_active),
    .clear_addr      (clear_addr),
    .noise_read_req  (noise_read_req),
    .noise_read_addr (noise_read_addr),
    .noise_read_done (noise_read_done),
    .noise_read_data (noise_read_data)
  );

  logic        report_valid;
  logic [63:0] report_data;

  centroid u_cent (
    .clk                 (clk_dsp_root),
    .rst_n               (rst_dsp_sync_n),
    .scan_en             (scan_en),
    .clear_active        (clear_active),
    .clear_addr          (clear_addr),
    .amp_write           (amp_write),
    .amp_write_addr      (amp_write_addr),
    .amp_write_data      (amp_write_data),
    .scan_end            (scan_end),
    .scan_complete       (scan_complete),
    .scan_baseline_valid (scan_baseline_valid),
    .scan_calibrate      (scan_calibrate),
    .scan_freq_sel       (scan_freq_sel),
    .scan_count          (scan_count),
    .report_valid        (report_valid),
    .report_data         (report_data)
  );

  // MCU reports and table access
  rpt_if u_rpt (
    .clk          (clk_dsp_root),
    .rst_n        (rst_dsp_sync_n),
    .report_valid (report_valid),
    .report_data  (report_data),
    .rpt_ready    (rpt_ready),
    .rpt_valid    (rpt_valid),
    .rpt_data     (rpt_data)
  );

  tbl_port u_tbl (
    .clk             (clk_dsp_root),
    .rst_n           (rst_dsp_sync_n),
    .scan_en         (scan_en),
    .tbl_req         (tbl_req),
    .tbl_sel         (tbl_sel),
    .tbl_addr        (tbl_addr),
    .tbl_ack         (tbl_ack),
    .tbl_data        (tbl_data),
    .dsp_ready       (dsp_ready),
    .base_valid      (base_valid),
    .set_start       (lane_start),
    .set_epoch       (clean_tag.epoch),
    .sets_count      (sets_count),
    .dropped_count   (dropped_count),
    .noise_read_req  (noise_read_req),
    .noise_read_addr (noise_read_addr),
    .noise_read_done (noise_read_done),
    .noise_read_data (noise_read_data),
    .base_read_req   (base_read_req),
    .base_read_addr  (base_read_addr),
    .base_read_done  (base_read_done),
    .base_read_data  (base_read_data)
  );

endmodule
