Release 1.4
===========

Release 1.4 is the block's 160 MHz speed grade: release 1.3's function on a
new layout, built and closed at 160 MHz (``clk_dsp`` 6.25 ns, ``clk_afe``
18.75 ns) and signed off under the limits of both grades, 160 and 144 MHz,
so that chip integration keeps one GDS, abstract and pin order. The faster
panel product samples at 3.33 MS/s, and ``clk_dsp`` runs at 48 times that.
``clk_ring`` and ``scan_clk`` stay at 20 and 25 MHz. Release 1.4 is commit
``162abc1``, built in run ``release-1.4`` (at ``9011bc0``, with the same
flow, RTL and constraints), a full mask set, and it passed the sign-off
under both configurations with every own check and planted fault. In this order:

1. The measurement below found 350 failing endpoints of release 1.3's layout
   at 160 MHz, in eighteen classes of three causes.
2. The RTL cut every long path at its cause inside the existing stages, so
   the lanes keep their schedule of 42 of the 48 cycles of a set.
3. The clock tree gives gated and ungated sinks the same stages and clocks
   the SRAMs one leaf stage early (Floorplan and clocking, section Budgets).
4. A tighter slew for the dsp reset tree fixed the one class that the first
   trial's routed layout showed.
5. Timing repair after the tree, routing and the ECO closed the rest.

Release 1.3's layout at 160 MHz
-------------------------------

Before any change, release 1.3's routed layout (run ``release-1.3``, built
at ``78017a1``) was timed with the 160 MHz constraints. The sign-off
extracted it (``signoff run signoff/sonora_160.toml --only timing``, run
``m14-1``), and the endpoint class report (``scripts/endpoint_classes.tcl``)
read that database and its SPEF in every mode at the slow corner for setup
and at the fast corner for hold. A class is a register, port or SRAM pin
with its bit, lane and channel indices taken out. The reports are in
``runs/release14_classes/``.

The sign-off's slack check counted 350 failing setup endpoints in
functional mode and 349 in capture mode, worst -0.453 ns. The class report
counts 358 and 357, since it also counts the setup checks at clock-gate
enables (one in functional mode). Shift mode at the slow corner and hold in
every mode at the fast corner have no failing endpoint. Functional mode:

================================================  ===================================  =========  ===========
From                                              To                                   Endpoints  Worst (ns)
================================================  ===================================  =========  ===========
lane ``product_q``                                lane ``acc_high_q``                  5          -0.453
lane channel ``tap``                              lane bank ``write_data``             120        -0.445
lane ``sum_q``                                    lane ``product_q``                   7          -0.435
noise estimator ``power``                         ``table_wdata``                      63         -0.432
port ``rpt_ready``                                ``u_rpt.waiting_data``               50         -0.381
lane ``carry_q``                                  lane ``product_q``                   6          -0.332
lane ``sample``                                   ``lane_clean``                       11         -0.290
reset synchronizer ``released_n``                 noise estimator's gate enable        1          -0.290
port ``rpt_ready``                                ``u_rpt.rpt_data``                   35         -0.256
noise ``magnitude``                               ``partial_cross``                    2          -0.244
centroid ``left``                                 ``pen_y``, ``pen_x``                 2          -0.238
correlator ``base_valid``                         ``magnitude_i``                      4          -0.219
lane ``acc_high_q``                               ``lane_clean``                       32         -0.211
noise ``magnitude``                               ``partial_low``, ``partial_high``    2          -0.200
noise ``square``                                  ``power``                            1          -0.167
lane ``acc_carry_q``                              ``lane_clean``                       7          -0.164
centroid divider ``set_divisor``                  ``remainder``                        7          -0.160
noise integrator ``operand_trig``                 ``product_high``, ``product_low``    3          -0.159
================================================  ===================================  =========  ===========

Capture mode has the same classes but the gate enable. The SRAM read stages
pass, but narrowly: the baseline SRAM's worst ``DOUT`` path has +0.009 ns,
the noise table's +0.021 ns, the lane banks' +0.049 ns and the amplitude
buffer's +0.099 ns, and 136 of the ``DOUT`` endpoints have less than
+0.2 ns (``release13_func_slow_setup_below_0p2.txt``).

Three kinds of cause show in the paths. The lane's update add, the
accumulate, the final add of the multiplier, the error and the noise
estimator's table update are carry chains of 4 to 4.9 ns of logic at this
corner, over the 4.4 ns that a stage may take at 160 MHz (Floorplan and
clocking, section Budgets), so they are fixed in the RTL. The report
interface's ``rpt_ready`` path spends 0.6 ns in a hold delay cell on the
port's own net and 0.9 ns in two ``sg13g2_buf_1`` levels that fan it out to
about 130 registers across the 380 um of the report pins, so its fanout is
designed. The SRAM read stages are set by the macros' 5.25 to 5.39 ns clock
to ``DOUT``, so the tree clocks the SRAMs early.

Power budget
------------

The 144 MHz configuration keeps a power goal of 36.0 mW on the workload,
against release 1.3's 33.31 mW (run ``release-1.3``). We budgeted the
changes before building the layout, from release 1.3's figures by group and
from the synthesized netlists of release 1.3 (``78017a1``) and of the first
release 1.4 sources (trial ``r14-trial-2``). The register figure is the load
report's 4.5 uW for a flip-flop on a free-running clock at 144 MHz, which
overstates the gated ones.

==============================================  ========  =================================================
Change                                          mW        Basis
==============================================  ========  =================================================
Clock tree of the same stages for gated and     +0.08     new tree on release 1.3's placement at 144 MHz,
ungated sinks, SRAMs early                                7.51 against 7.43 mW in the clock network
71 more flip-flops (lanes 32, noise estimator   +0.32     4.5 uW each, as if ungated
26, report interface 8, correlator 4,
centroid 1)
768 more cells at synthesis (29,646 against     +0.20     release 1.3's combinational group is 3.65 mW for
28,878), mostly the lanes' prefix adders                  28,878 cells, and the lanes toggle most
Timing repair and hold buffers at 160 MHz       +0.60     an allowance, since repair sizes the long paths up
Spare clusters for the 172 um reach             +0.01     three more clusters, tied off (leakage only)
No added lane stage (48 cycles a set, lanes     0         the schedule of one set is unchanged
busy 42 of them)
Total                                           +1.21     about 34.5 mW, 1.5 mW inside the goal
==============================================  ========  =================================================

A register after the final add of every lane would have cost about 1.2 mW
and two more busy lane cycles about 0.4 mW, which is why the lane's long
paths are cut inside the existing stages.

The RTL changes
---------------

Each class of the measurement was cut at its cause in the RTL, inside the
existing stages, so that the schedule of one set, ``SET_PERIOD`` (42) and
every output's cycle stay release 1.3's. The specification lists the changes
in RTL freeze (``98a8ebc`` for the lanes, ``09bffc8`` for the other units).
At synthesis, with ideal clocks and the 160 MHz constraints at the slow
corner, every class that failed on release 1.3's layout gained 0.6 to 3 ns:

==============================================  ===================  ==========  ==========
Class                                           1.3 layout, 160 MHz  1.3 synth   1.4 synth
==============================================  ===================  ==========  ==========
lane ``product_q`` to ``acc_high_q``            -0.453               +1.863      +2.647
lane ``tap`` to bank ``write_data``             -0.445               +1.255      +1.852
lane ``sum_q`` to ``product_q``                 -0.435               +1.389      +2.873
noise estimator ``power`` to ``table_wdata``    -0.432               +1.073      +2.652
``rpt_ready`` to ``u_rpt.waiting_data``         -0.381               +1.441      +2.065
``rpt_ready`` to ``u_rpt.rpt_data``             -0.256               +1.613      +1.422
noise ``magnitude`` to ``partial_cross``        -0.244               +0.929      +1.684
centroid ``left`` to ``pen_x``, ``pen_y``       -0.238               +1.159      +4.207
correlator ``base_valid`` to ``magnitude_i``    -0.219               +1.873      +4.586
centroid divider ``set_divisor`` to remainder   -0.160               +1.584      +2.194
noise integrator ``operand_trig`` to products   -0.159               +0.961      +2.018
==============================================  ===================  ==========  ==========

The one class that lost at synthesis is ``rpt_ready`` to ``rpt_data``, by
0.19 ns, because each byte now has its own select gate driving eight
multiplexers. What it gains is in the layout: the port's net reaches 17 gate
inputs in place of about 130 register loads, and the report registers sit on
a clock subtree of their own near the mean arrival that the port budget
counts from. The reset synchronizer's path to the noise estimator's gate
enable can't be seen with ideal clocks. The gate now takes its reset term
from a register of its own, one gate from the enable.

Each change ran the locked bench (twelve runs, 48 cycles a set) at both
grades, the sign-off's mutants (27 of 30 and 18 of 20 after the lane change,
29 of 30 after the others), the report, gating and no-pen tests, and for the
lane a lock step with release 1.3's lane and a bench of the new error and tap
stages over all 786,432 accumulator states (``make lane-test``). The lane
adds 8 flip-flops and 128 cells (2.6% of its area) and no stage.

Layout trials
-------------

Every trial builds from synthesis to the routed, repaired layout at 160 MHz
with ``THREADS=8``. Slack is in ns, setup at the slow corner in functional
mode and hold at the fast corner, read by ``scripts/step_figures.tcl`` on the
placement estimate before routing and with extracted parasitics after it.
The class reports are in ``runs/release14_steps/``.

``r14-trial-1`` built the first drafts of the RTL changes with the new clock
tree. It placed at +0.099 (ideal clocks), kept +0.089 after the tree and its
repair, and read -0.278 at global route with no overflow. Extracted after
detailed routing, one class failed: the dsp reset synchronizer's output into
the lane banks' input registers, which it resets synchronously, at -0.520 ns
on 38 endpoints. The reset tree was built to a slew of 0.5 ns, which adds
about 0.5 ns to a path that ends on a data pin. The reset tree is now built to
0.3 ns (``54624c3``), which costs no dynamic power, since the net switches
only at a reset.

``r14-trial-2`` built the next drafts with that fix:

================  ======  ========  =======  =======  =======  =======
Stage             Cells   Area um2  Setup    Hold     Setup    Hold
                                    slow     slow     fast     fast
================  ======  ========  =======  =======  =======  =======
Placement         36,657  707,411   +0.023   -0.671   +2.100   -0.272
After the tree    39,116  754,623   +0.119   +0.071   +2.027   +0.050
Routed            39,122  754,841   -0.078   +0.048   +2.072   -0.010
After the ECO     39,183  755,928   +0.062   +0.137   +2.074   +0.051
================  ======  ========  =======  =======  =======  =======

Hold at placement is with ideal clocks and before any hold repair. The routed
layout failed on 8 setup endpoints (7 of them the reset synchronizer's output
into the noise estimator's ``half_done`` at -0.078, and ``u_rx.read_bin`` to
``u_lctl.lane_samples`` at -0.010) and one hold endpoint (a lane bank's
``B_DIN`` at -0.010). The ECO's three rounds resized 6 cells and added 61,
52 of them hold buffers. The sign-off under the 160 MHz limits passed every
group but power, which refused a workload run at 6.944 ns against the 6.25 ns mode.
The configuration now runs the workload at the grade's clock, and with it the
block drew 37.54 mW at 160 MHz, 8.71 mW in the clock network, with 0.21% of
static IR drop. The clock tree check on the final layout gave ``clk_dsp``
insertion from 2.049 to 2.462 ns at the slow corner (mean 2.313) and skew
0.412 ns, of which the registers spread over 0.298 ns and the SRAMs came
0.12 to 0.26 ns before the registers' mean.

Release build steps
-------------------

The release sources, the lanes' and the other units' final RTL, were built
first as trial ``r14-trial-3`` and then as the release run from an empty
build folder. The two gave the same layout, figure for figure, since the
flow repeats exactly at a fixed thread count. Its steps
(``make step-record``, ``runs/release14_steps/release-1.4_*``):

================  ======  ========  =======  =======  =======  =======
Stage             Cells   Area um2  Setup    Hold     Setup    Hold
                                    slow     slow     fast     fast
================  ======  ========  =======  =======  =======  =======
Placement         36,474  706,047   +0.159   -0.668   +2.065   -0.271
After the tree    38,948  753,446   +0.124   +0.080   +1.945   +0.050
Global route      38,952  753,597   +0.257   +0.080   +1.942   +0.047
Routed            38,952  753,597   -0.377   -0.037   +1.988   -0.054
After the ECO     39,016  754,716   +0.007   +0.117   +1.996   +0.050
================  ======  ========  =======  =======  =======  =======

Cells and area leave out fill, taps and antenna diodes, so they are below the
sign-off's figures (39,111 cells, 755,233 um2). Placement hold is with ideal
clocks and before hold repair (330 endpoints). Routed and extracted, 4 setup
endpoints failed, all from the lane controller's ``clear_active`` to the
noise estimator's ``table_addr`` at -0.377 ns, and 2 hold endpoints, at the
noise table's ``A_DIN`` (-0.054) and the baseline SRAM's ``A_ADDR``
(-0.002). The ECO resized 4 cells for setup and added 46 hold buffers in its
first round, and every class was empty after it, in every mode.

Release run
-----------

Run ``release-1.4`` built commit ``9011bc0`` in a fresh clone inside the
work folder with an empty build folder. ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` built the layout from RTL to the signed-off GDS at
160 MHz, ECO included, wrote the hand-off views and ran the sign-off under
the 160 MHz configuration, which gave SIGNOFF PASS (30 checks passed, none
failing, the lock compared). Its second sign-off, under the 144 MHz
configuration, was running when the ``make`` process above it was stopped
by mistake, by a command meant for another run's ``make``. The sign-off
itself was not stopped: it ran to its end in the same build and gave SIGNOFF
PASS (30 passed), with its record written. ``make checks THREADS=8``, the
step that ``make signoff`` runs last, was then run by hand on the same build.
Every own check passed, in 24 minutes: the scan shift through the eight
chains (6,207 flip-flops), the four-state reset on both netlists, the
controller check (count flip-flops at 734 of chain 4 and 114 of chain 6),
the clock trees, the sixteen gates and their links, TopMetal2 spacing, the
LEF against the layout and against release 1.2's abstract (equal), the ten
Liberty models, the floorplan check on the final layout (67 spare clusters,
worst flip-flop 164.0 um of the 172 um reach, a leaf with room at every
cluster), the report and gating tests, the lane test and the speed-grade
tests (both grades' constraints in 8 of 8 runs, lock step with release
1.3's sources, one lane's bank accesses, the report interface, the noise
table's ring reads, and 6 of 6 hand-off constraint views).

::

  SIGNOFF PASS sonora_160: 30 passed; not applicable: frozen, levels, faults, record
  figures: bench_set_cycles=48 synth_cells=29475 die_area_um2=2.4053e+06 core_area_um2=2.337e+06
    cell_area_um2=7.5523e+05 wire_length_um=1.9769e+06 power_mw=37.344 period_ns=6.25
    setup_slack_ns=0.007332 hold_slack_ns=0.050133
  SIGNOFF PASS sonora: 30 passed; not applicable: frozen, levels, faults, record
  figures: bench_set_cycles=48 synth_cells=29475 die_area_um2=2.4053e+06 core_area_um2=2.337e+06
    cell_area_um2=7.5523e+05 wire_length_um=1.9769e+06 power_mw=33.708 period_ns=6.944
    setup_slack_ns=0.68133 hold_slack_ns=0.050133

``signoff run signoff/sonora_160.toml --release`` and ``signoff run
signoff/sonora.toml --release`` on the same build each gave SIGNOFF PASS
with 31 checks passed, the record of figures included (16 of 16), the goals
met (the 144 MHz power goal among them) and the release bars met. The
figures that ``--record`` wrote are committed in ``runs/signoff.csv``, with
rows for each grade.

``make checks-fault THREADS=8`` on the same build stopped at commit
``9011bc0`` in the power report (``make power-report``, which its fault
needs): the layout has one antenna diode (``ANTENNA_83``) on a clock net,
and the report took it for a register. Every fault before it had failed as
required. Commit ``162abc1`` makes the report count a diode as part of its
net's load and changes nothing else, and the commits between the two hold
records and documents only. At that commit every flow
stage of the run's build was up to date, so the build is the one that
``162abc1`` makes, and ``make checks-fault`` ran again from the start on
it, in 41 minutes, and exited 0 with every planted fault failing as
required (run record Own checks on planted faults, section Release 1.4).
``make control-nets control-nets-fault spare-reach-fault`` passed on the
same build (the dsp reset tree's worst slew 0.49 ns, recovery +2.17 ns).

CI (``.ci/run`` with an empty home folder, in a fresh clone of ``fd03945``
with an empty build folder, beside the release run) passed in 26 minutes
(``ci-14``): the lock, design, bench, coverage and mutants on the RTL, the
report tests, the 16 no-pen mutants, the flow through placement with the
floorplan check (54.2% utilization without spares, 54.9% with them), and the
early sign-off of the placed database under both configurations. Commit
``fd03945`` differs from ``9011bc0`` in records and documents only.

The worst setup path at 160 MHz, +0.007 ns in functional and capture mode at
the slow corner, runs from the lane controller's ``clean_tag`` to the
correlator's ``scan_complete``. The register's output reaches the
correlator's comparators through a chain of repair buffers, two of them
``sg13g2_buf_1``, and the second drives 8 loads and 231 fF with a 1.45 ns
slew. The ECO's last round read the worst setup slack at +0.174 ns on the
parasitics that it works with, so it left this path, while the step figures
and the sign-off, each extracting the final layout, read +0.007 ns. The next path has +0.160 ns. At 144 MHz the same layout
has +0.681 ns.

Against release 1.3
-------------------

The sign-off's figures on the routed layouts (release 1.3 from run
``release-1.3``), power on the workload at each grade's clocks:

=========================================  ===============  ===============  ===============
Figure                                     1.3, 144 MHz     1.4, 144 MHz     1.4, 160 MHz
=========================================  ===============  ===============  ===============
Sign-off                                   SIGNOFF PASS     SIGNOFF PASS     SIGNOFF PASS
Setup, slow (ns)                           +0.221           +0.681           +0.007
Hold, fast (ns)                            +0.051           +0.050           +0.050
Power (mW)                                 33.31            33.71            37.34
Clock network                              7.54             7.75             8.58
Sequential                                 15.03            15.35            17.00
Combinational                              3.65             3.51             3.89
Macro (SRAMs)                              7.10             7.10             7.87
Leakage (in the groups above)              0.048            0.049            0.049
Static IR drop                             0.09%            0.08%            0.08%
Cells at synthesis                         28,878           29,475           same layout
Cells placed and routed                    38,117           39,111
Standard-cell area (um2)                   744,220          755,233
Utilization, routed                        56.5%            57.0%
Wire length (um)                           1,956,816        1,976,891
=========================================  ===============  ===============  ===============

The power budget allowed 1.21 mW more at 144 MHz, and the layout drew
0.40 mW more. The clock network by part at 144 MHz (``make power-report`` on the
sign-off of ``release-1.4``), in mW:

==================================================  =====  =====
Part                                                1.3    1.4
==================================================  =====  =====
Controllers                                         0.03   0.03
Trunk                                               0.11   0.12
Drive buffers                                       0.20   0.30
Gates and the gate-stage buffers                    0.11   0.08
Roots                                               0.09   0.21
Level 3                                             0.48   0.43
Level 2                                             1.24   1.27
Leaves                                              3.10   3.11
Trees of ``clk_afe``, ``clk_ring``, ``scan_clk``    2.19   2.20
Register clock pins (in sequential)                 11.39  11.74
SRAM clock pins (in macro)                          6.84   6.84
==================================================  =====  =====

The new tree costs 0.21 mW in its drive buffers and roots, where the gated
branches now start, and the 71 added flip-flops 0.35 mW at their clock pins. The clock tree check of ``release-1.4`` on the final layout
(extracted, capacitance scaled as the sign-off scales it), against release
1.3's:

=======================================  =====================  =====================
``clk_dsp``, func and capture            Release 1.3            Release 1.4
=======================================  =====================  =====================
Slow: min / mean / max (ns)              1.998 / 2.152 / 2.433  2.061 / 2.301 / 2.438
Slow: skew over every sink (ns)          0.435                  0.377
Slow: registers alone (ns)               not measured           2.140 to 2.438, 0.298
Slow: SRAM clock pins (ns)               not measured           2.061 to 2.168
Fast: min / mean / max (ns)              0.846 / 0.915 / 1.077  0.879 / 0.975 / 1.038
Fast: skew (ns)                          0.232                  0.158
``clk_afe`` slow / fast skew (ns)        0.168 / 0.079          0.058 / 0.038
Clock-path transition, worst (ns)        0.279                  0.307
=======================================  =====================  =====================

Gated and ungated sinks now see the same stages, so the second-level gates'
extra stage is gone and ``clk_dsp`` skew fell by 0.06 ns at the slow corner
with the SRAMs early. The SRAM clock pins come 0.13 to 0.24 ns before the
registers' mean, as planned (Floorplan and clocking, section Budgets). The
registers alone spread over 0.298 ns, over the design target of 0.25 ns by
0.05 ns: the ungated branch of 389 flip-flops across the whole block is the
latest, with the table port's and the centroid's registers at the end of its
longest wires. The tree's latest sink is 0.005 ns later than release 1.3's,
and the mean 0.15 ns later, so a chip balanced to release 1.3 must check its
balance again (integration notes, Clock insertion delay).

Open items
----------

- Setup at 160 MHz is +0.007 ns, on one path whose repair buffers are
  ``sg13g2_buf_1`` at a 1.45 ns slew. The ECO's extraction read it 0.17 ns
  better than the sign-off's, so the ECO did not touch it.
- The registers' skew is 0.298 ns against the design target of 0.25 ns.
- The lane's two new mutants of the sign-off's draw survive the locked
  bench. The lane test kills both (``make lane-test``), but the sign-off
  counts only the locked bench, 27 of 30.
- Power was estimated before routing only by the budget above, not by
  ``make power-estimate`` on each stage.
- The controller check simulates the clocks at 144 and 48 MHz only. The
  controllers are timed at 160 MHz by the sign-off in capture mode.
- The noise estimator's read-ahead relies on the table SRAM keeping
  ``A_DOUT`` through a write with ``A_REN`` low, which the kit's model does
  and its datasheet's timing diagram shows. No silicon or transistor-level
  check of it was made.
- The layout has 67 spare clusters (1,340 cells), ten more than release 1.3
  for the 172 um reach, where the budget assumed three. They are tied off and
  add leakage only.
