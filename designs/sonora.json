{
  "top": "sonora",
  "files": [
    "rtl/sonora_pkg.sv",
    "rtl/sine_table_pkg.sv",
    "rtl/afe_rx.sv",
    "rtl/centroid.sv",
    "rtl/centroid_divider.sv",
    "rtl/clock_gate.sv",
    "rtl/correlator.sv",
    "rtl/exc_seq.sv",
    "rtl/iq_integrator.sv",
    "rtl/lane_channel.sv",
    "rtl/lane_ctl.sv",
    "rtl/lane_multiplier.sv",
    "rtl/lms_lane.sv",
    "rtl/noise_est.sv",
    "rtl/occ.sv",
    "rtl/ref_hist.sv",
    "rtl/reset_sync.sv",
    "rtl/ring_clk_mux.sv",
    "rtl/ring_if.sv",
    "rtl/rpt_if.sv",
    "rtl/sonora.sv",
    "rtl/sram_1p_256x32.sv",
    "rtl/sram_1p_256x64.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/sync_bit.sv",
    "rtl/tbl_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_dsp",
      "period_ns": 6.944,
      "target_ns": 6.944
    },
    {
      "port": "clk_afe",
      "period_ns": 20.833,
      "target_ns": 20.833
    },
    {
      "port": "clk_ring",
      "period_ns": 50.0,
      "target_ns": 50.0
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_dsp_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_afe_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sonora_tb",
    "files": [
      "model/sonora_model_pkg.sv",
      "tb/sonora_bench_pkg.sv",
      "tb/sonora_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=calibrate",
      "+test=reset_dsp",
      "+test=reset_afe",
      "+test=reset_ring",
      "+test=reset_all",
      "+test=ring",
      "+test=edges",
      "+test=noise",
      "+test=report",
      "+test=latency2",
      "+test=scan"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/sonora_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "sdc/sonora_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_set_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}