Release 1.3
===========

Release 1.3 is commit ``78017a1``, release 1.2's function, interface,
outline, pins and targets on a new layout with less power on the same
workload. It is a full mask set. Release 1.2 drew 43.95 mW on the workload,
12.94 mW of it in the clock network, and every ``clk_dsp`` register outside
the lanes and the noise estimator was clocked at every edge whether it
loaded or not. Our power report (``make power-report``) and the register
load report (``make load-report``) measured where it went (run record
Release 1.3 steps), and two changes followed, in this order:

1. Clock gates in the RTL. Sixteen register groups of 16 bits and more,
   1,334 flip-flops in the correlator and its integrator, the lane
   controller, the reference histories, the centroid and its divider and
   the table port, load on 0.0001 to 0.164 of the edges. Each now has the
   project's ``clock_gate`` (``sg13g2_slgcp_1``, test enable ``scan_en``) in
   place of its hold multiplexer, with its load condition, and its reset
   where it has one, as the enable (specification, section RTL freeze;
   Floorplan and clocking, section Clock gating). The report interface
   keeps its multiplexers, since its condition holds the port
   ``rpt_ready``. No gate went inside a lane or the noise estimator. At the
   clock tree, before routing, this took the estimate from 43.33 to
   35.51 mW.
2. The clock tree sized to its loads. Every buffer below the tap is the
   smallest that keeps the slews (0.13 ns at the sinks and 0.12 ns at the
   tree's own pins on the placement estimate at the slow corner), where
   release 1.2 had ``sg13g2_buf_16`` at every level but the leaf. Each gate
   drives one buffer beside it and stands where a level buffer would, so
   gated and ungated sinks see alike stages. This took the estimate on to
   32.43 mW.

Also in this release:

- The sources take release 1.2's change (``rtl/rpt_if.sv`` with the quiet
  bit), and the model and testbench are the locked copies that release
  1.2's change was signed off with. The 15 no-pen mutants and a 16th, the
  overrun without ``!register_free``, run on the main sources in CI
  (``make nopen-mutants``). The 16th is killed by the own report tests
  (``tests/report/``), which the locked bench can't reach.
- Spare readiness. Every spare cluster keeps, within its reach, a
  ``clk_dsp`` leaf, a reset leaf and a scan enable leaf with room for two
  more loads at their size and slew, and the floorplan check counts them.
  The reach table comes from ``make spare-reach``.
- The control-net report follows the scan enable and reset trees through
  inverter pairs. The macro keep-off is one procedure for both tree
  builders. The outline is the frozen one, no longer sized from the
  utilization target.
- The change was reviewed at its limits before the layout work (design
  review, Change review: release 1.3), with its tests (``make
  gating-test``: lock step against release 1.2's sources, resets while
  gated, a shift through every gate).

Release run
-----------

Run ``release-1.3`` built commit ``78017a1`` in a fresh clone inside the
work folder with an empty build folder. ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` built release 1.3 from RTL to the signed-off GDS,
ECO included, wrote the hand-off views, ran the whole sign-off and then the
project's own checks, and exited 0 in 68 minutes. The sign-off gave SIGNOFF
PASS with 30 checks passed and none failing, the lock compared, the power
goals met, and every own check passed.

::

  figures: bench_set_cycles=48 synth_cells=28878 die_area_um2=2.4053e+06 core_area_um2=2.337e+06
    cell_area_um2=7.4422e+05 wire_length_um=1.9568e+06 power_mw=33.311 period_ns=6.944
    setup_slack_ns=0.22111 hold_slack_ns=0.050689
  SIGNOFF PASS sonora: 30 passed; not applicable: frozen, levels, faults, record

``signoff run signoff/sonora.toml --release`` on the same build then gave
SIGNOFF PASS with 31 checks passed, the record of figures included (16 of
16), and the release bars met. Release mode skipped the kit's extra DRC
rules (over 10,000 cells), which the run before had checked, and density is
not checked. The figures that ``--record`` wrote are committed in
``runs/signoff.csv``. CI (``.ci/run`` with an empty home folder and an
empty build folder) passed on ``78017a1`` in 24 minutes (``ci-9``), beside
the release run.

``make checks-fault`` showed every own check failing on its planted fault,
the new ones included (run record Own checks on planted faults, section
Release 1.3), until it reached the control-net report's faults. The
control-net report (``make control-nets``, not part of ``make checks``)
stopped on the empty leaves kept for spare cells, whose nets have no wire
to extract, so at ``78017a1`` that report fails on the layout that the
commit builds. Commit ``bb83bec`` changes only that report. On the same
build the report then passed, and its two faults and the reach table's
fault, the part of ``make checks-fault`` that had not run, failed as
required (every flow stage up to date at the new commit).

The flow, RTL and constraints of the commits after ``78017a1`` up to
``e62f2d0`` are unchanged, so their build is the one described here. The
next commit starts release 1.4 and builds at 160 MHz by default.

The design is signed off in release 1.3, and the pending list is empty.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Measured
     - Run
   * - Power, workload (goal of this release)
     - 37.5 mW at most
     - 33.31 mW (release 1.2: 43.95 mW), 24% less
     - ``release-1.3``
   * - Clock network power (goal of this release)
     - 11.0 mW at most
     - 7.54 mW (12.94 mW)
     - ``release-1.3``
   * - Throughput
     - one set per 48 ``clk_dsp`` cycles
     - 48 cycles a set
     - ``release-1.3``, bench ``test=workload``
   * - Cells
     - about 31,000
     - 28,878 at synthesis, 38,117 placed and routed, 1,140 of them spares
     - ``release-1.3``
   * - Utilization at the start
     - 53%
     - 52.0% at the floorplan with the frozen outline; at placement 53.8%
       without spares and 54.4% with them (floorplan check); 56.5% routed
     - ``release-1.3``, ``ci-9``
   * - Setup slack, all modes, all corners
     - 0 or better
     - +0.221 ns (func and capture, slow)
     - ``release-1.3``
   * - Hold slack, all modes, all corners
     - 0 or better
     - +0.051 ns (func, capture and shift, fast)
     - ``release-1.3``
   * - Insertion delay ``clk_dsp``, func and capture
     - 2.7 ns at most
     - 2.43 ns slow, 1.08 ns fast
     - ``release-1.3``, own check
   * - Insertion delay ``clk_afe``, func and capture
     - 2.7 ns at most
     - 1.35 ns slow, 0.58 ns fast
     - ``release-1.3``, own check
   * - Skew ``clk_dsp`` / ``clk_afe``, func and capture
     - 0.6 ns / 0.8 ns
     - 0.44 / 0.17 ns slow, 0.23 / 0.08 ns fast
     - ``release-1.3``, own check
   * - Clock-path transition, every tree, mode and corner
     - 0.4 ns (constraints)
     - 0.279 ns worst (slow); clock pins 94 ps at typical (150 ps)
     - ``release-1.3``, own check, sign-off ``clocks``
   * - Gate enables and gated links
     - setup and hold met
     - enable slack +1.41 ns worst (slow), hold across gated links
       +0.052 ns worst (fast, every mode)
     - ``release-1.3``, ``make check-gates``
   * - Static IR drop
     - 3% per rail
     - 0.09% (1.02 mV)
     - ``release-1.3``
   * - DRC, LVS
     - clean
     - clean, 12 of 12 LVS items
     - ``release-1.3``
   * - Equivalence, gate simulation, mutants
     - pass
     - pass; mutants 29 of 30 and 18 of 20 in control logic
     - ``release-1.3``
   * - Controller check
     - exact pulses, no partial pulse
     - pass, both domains, both counts
     - ``release-1.3``, own check
   * - Scan chains
     - eight, every flop but the controllers' and the unused spares
     - 8 chains, 6,136 flops, shift passes
     - ``release-1.3``, own check
   * - Spare cells
     - every flip-flop within reach, and a leaf of each tree with room
     - 57 clusters, worst flip-flop 189.0 um of 195 um, every cluster with a
       ``clk_dsp``, reset and scan enable leaf with room
     - ``release-1.3``, own check
   * - No-pen mutants
     - each killed
     - 16 of 16
     - ``ci-9``, ``make nopen-mutants``
   * - Die and abstract
     - 1,899.45 x 1,266.30 um, pins and pin order of release 1.2
     - 1,899.45 x 1,266.30 um (goal holds); pin order equal (``rebuilt``);
       LEF size, pins and shapes equal to release 1.2's
     - ``release-1.3``
   * - Hand-off views
     - match the block
     - LEF check and Liberty check of ten models pass
     - ``release-1.3``, own checks

The abstract equals release 1.2's in size, pins, pin shapes and
obstructions, which cover the whole block on Metal1 to Metal5
(``scripts/lef_compare.py``).

Against release 1.2
-------------------

The sign-off's figures on the routed layout, slow corner and workload for
power (release 1.2 from its run ``release-1.2``):

=========================================  ===============  ===============  ======
Figure                                     ``release-1.2``  ``release-1.3``  Change
=========================================  ===============  ===============  ======
Power (mW)                                 43.95            33.31            -10.64
Clock network                              12.94            7.54             -5.40
Sequential                                 20.20            15.03            -5.17
Combinational                              3.72             3.65             -0.07
Macro (SRAMs)                              7.10             7.10             0
Leakage (in the groups above)              0.050            0.048            -0.002
Cells at synthesis                         30,623           28,878
Cells placed and routed                    39,524           38,117
Standard-cell area (um2)                   767,894          744,220
Utilization, routed                        57.6%            56.5%
Wire length (um)                           1,982,546        1,956,816
Setup, slow (ns)                           +0.078           +0.221
Hold, fast (ns)                            +0.051           +0.051
``clk_dsp`` insertion, slow / fast (ns)    2.16 / 0.95      2.43 / 1.08
``clk_dsp`` skew, slow / fast (ns)         0.22 / 0.12      0.44 / 0.23
Static IR drop                             0.13%            0.09%
=========================================  ===============  ===============  ======

The clock network by part (``make power-report``), in mW:

==================================================  =====  =====
Part                                                1.2    1.3
==================================================  =====  =====
Controllers                                         0.03   0.03
Trunk                                               0.13   0.11
Drive buffers                                       0.17   0.20
Gates and the ungated branch's gate buffer          0.05   0.11
Roots                                               0.18   0.09
Level 3                                             0.65   0.48
Level 2                                             2.49   1.24
Leaves                                              7.08   3.10
Trees of ``clk_afe``, ``clk_ring``, ``scan_clk``    2.16   2.19
Clock wires (in the parts above)                    2.58   2.03
Register clock pins (in sequential)                 16.60  11.39
SRAM clock pins (in macro)                          6.84   6.84
==================================================  =====  =====

By step, estimated after the clock tree on the placement's wires (run
record Release 1.3 steps): release 1.2 43.33 mW, clock gates 35.51 mW
(-7.8), tree sizing 32.43 mW (-3.1). The sign-off's figure on the routed
layout is 33.31 mW.

The clock tree check of ``release-1.3``:

::

  mode     corner tree  clock      sinks  min (ns) mean (ns)  max (ns)    skew  limit
  func     slow  dsp   clk_dsp     4481     1.998     2.152     2.433   0.435    0.6
  func     slow  afe   clk_afe     1263     1.184     1.323     1.353   0.168    0.8
  func     fast  dsp   clk_dsp     4481     0.846     0.915     1.077   0.232    0.6
  func     fast  afe   clk_afe     1263     0.498     0.560     0.577   0.079    0.8

The gate report (``make check-gates``) gives every enable at least +1.41 ns
at the slow corner in functional mode (the integrator bank) and over 4 ns in
capture mode, and hold at least +0.052 ns at the fast corner on every link
into or out of a gated group, in every mode. Release 1.2's setup margin was
+0.078 ns; release 1.3's is +0.221 ns, so the steps cost no setup margin on
the routed layout. The ungated registers' clock arrives 0.10 ns later on
average (2.15 against 2.05 ns), and the latest sink 0.27 ns later.

Closed and open
---------------

Closed in release 1.3: the report interface's cases that the locked bench
can't reach have own tests, and the overrun mutant without
``!register_free`` is killed by them. The control-net report follows
inverter pairs. The spares' reach table comes from a committed script and
every cluster keeps leaves with room. ``flow/control_trees.tcl`` and
``flow/cts.tcl`` share one macro keep-off.

These are open:

- The second-level gates put one stage more on their sinks' path than the
  ungated sinks see, which is most of the ``clk_dsp`` skew (0.44 ns of the
  0.6 ns allowed, 0.22 ns in release 1.2). Every branch keeps a root and
  three levels below its gate, so small branches carry chains of single
  buffers. The levels are not cut to what the fanout and spans need. The
  trunk keeps its four ``sg13g2_buf_16`` repeaters (0.11 mW).
- Inside the lanes and the noise estimator, 24 of each lane's 426
  flip-flops and 225 of the noise estimator's 963 hold on more than three
  quarters of their own clock's edges. A nested gate would save at most
  about 0.1 mW a lane and 0.2 mW in the noise estimator, against a second
  gate stage on those branches. It is not done.
- A gate held open changes no output, so no functional test finds it. The
  gating test fails a gate that never closes or is open on more than half
  the cycles (design review, Change review: release 1.3, G7). The gate
  report's hold columns leave out the links into SRAM data pins and the
  gates' own enables, which the sign-off's slack covers (G5).
- The own clock check holds the clock path to the constraints' 0.4 ns but
  not the register clock pins to 150 ps at the typical corner. The
  sign-off's ``clocks`` check does (94 ps).
- The power estimate at placement, before the tree, can't judge gating
  (ideal clocks), so steps were judged after the tree. The load report
  counts the whole workload run, bring-up and calibration included.
- The gating test takes release 1.2's sources from git (``cc28927``), so it
  runs in ``make checks`` on a full clone and not in CI.
- A no-pen report needs all amplitudes of both axes at zero (specification,
  section Centroid), so with noise on any coil a pen-free scan still
  reports a pen (design review, Change review: release 1.2, F1).
- Early models are derived by our own script from the layout's earliest
  arrivals, neither model holds the 5% derate, and at the fast corner the
  check can't tell early from late. There is no capture model and no
  typical ``shift`` model.
- The control trees' leaf groups are cut by position and can straddle a
  bank, and a leaf net with antenna diodes can drive more than eight pins,
  which the sign-off leaves aside.
- The hand-off SPEF uses the kit's nominal extraction rules scaled in
  capacitance, and SRAM paths rest on the kit's macro models.
- The bank clock antenna of ``elec-1`` was not fixed at its cause.

Failed or not checked
---------------------

- At ``78017a1`` the control-net report fails on the layout that the commit
  builds (section Release run). Its figures and its faults passed only with
  the report of ``bb83bec``, on the same build.
- The steps' power on the routed layout one at a time was not measured, only
  the estimates after the tree (run record Release 1.3 steps).
- Our own check does not measure the clock-pin slew at the typical corner
  (the sign-off's ``clocks`` measured 94 ps against 150 ps).
