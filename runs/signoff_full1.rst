First whole sign-off
====================

Run ``signoff-1``: ``signoff run signoff/sonora.toml`` on the first routed
layout (``6_final`` before any ECO), all checks, 7 cores, 25 minutes. The
verdict was SIGNOFF FAIL with 26 checks passed. DRC (main and extra rules,
no waiver), LVS, routing, antennas, the power grid, static IR drop,
equivalence, the RTL match, gate simulation of every bench run on both
netlists, coverage and mutants all passed.

::

    FAIL  slack        50 of 60 items passed
          setup/func/slow_1p08V_125C: -0.000954 ns, u_noise.power[5]_reg/Q to u_noise.table_wdata[4]_reg/D
          hold/func/fast_1p32V_m40C: -0.024455 ns, u_rx.g_write_gray_sync[0].u_sync.stage1_reg/Q to
                                     u_rx.g_write_gray_sync[1].u_sync.stage1_reg/SCD
          hold/shift/slow_1p08V_125C: -0.30215 ns, u_rx.entry_samples[1][21]_reg/Q to u_lctl.lane_samples[21]_reg/D
          output_hold/shift/slow_1p08V_125C: -0.14181 ns, u_seq.afe_sel_grp[3]_reg/Q to afe_sel_grp[3]
    FAIL  electrical   21 of 28 items passed
          slew/func/slow_1p08V_125C: u_lane[0].u_bank.u_macro/A_ADDR[0] 0.9979 ns (at most 0.5952)
          port_buffers: 106 ports meet logic with no buffer or pad between: afe_drv_amp[0] ...
    FAIL  exceptions   set_false_path at sdc/sonora_func.sdc:68, set_false_path at sdc/sonora_capture.sdc:65
    ERROR record       runs/signoff.csv has no row for sonora

The hold misses in shift come from the afe-to-dsp FIFO paths, which share
``scan_clk`` in shift and so become paths within one clock across two trees,
and from the front-end outputs, which shift times against ``scan_clk``'s
mean arrival while the afe tree is the shortest. The exceptions that matched
nothing were the false paths to the scan outputs, which the AND gate with
``scan_en`` now holds constant outside shift.

The fixes for the next run: port buffers at placement, the two false paths
removed, and the ECO on the routed layout (hold repair in func and shift,
``repair_design`` for the SRAM address slew) made part of the flow, with
its output as the signed-off database. The record row is written by the
next whole run with ``--record``.

Figures of this run: 52.2 mW at the slow corner on the workload, static IR
drop 0.12% (1.33 mV), 1.97 m of signal wire and 288,521 vias, utilization
58.0%.

The project's own checks on the same netlist and layout: scan shift PASS
(8 chains, 5,001 bits compared), four-state PASS (no unknown output in
9,000 cycles after reset), controller check PASS (4 captures), TopMetal2
spacing PASS (no TopMetal2 shape), and clock tree FAIL:

=========  ======  ==========  ===============  ==========
Mode       Corner  Clock       Insertion (ns)   Skew (ns)
=========  ======  ==========  ===============  ==========
func       slow    clk_dsp     2.615            1.438
func       slow    clk_afe     1.260            0.159
capture    slow    clk_dsp     3.065            1.438
capture    slow    clk_afe     1.734            0.159
func       fast    clk_dsp     1.194            0.686
capture    fast    clk_dsp     1.383            0.686
=========  ======  ==========  ===============  ==========

``clk_dsp`` misses 2.7 ns of insertion in capture mode, where the pulse gate
and the switch add 0.45 ns, and misses 0.6 ns of skew in both modes. The
earliest sink is the amplitude SRAM's clock and the latest a noise-estimator
register behind its clock gate.
