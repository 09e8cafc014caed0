Release 1.5
===========

Release 1.5 is release 1.4's function with three repairs at the ring node and
the table port, on one new layout built and closed at 160 MHz and signed off
under the limits of both grades. A ring reset during a table request or a
settings transfer no longer changes what the other domain captures, and the
status word's epoch bit now belongs to the set that ``sets`` counts. The
specification's Resets, Settings, Unit connections and RTL freeze sections
say what the repaired design does. Release 1.5 is commit ``6806991``, built
in run ``release-1.5``.

The three defects
-----------------

A ring reset cleared ``tbl_sel`` and ``tbl_addr`` together with the request,
while ``u_tbl``'s request synchronizer could still start the access for up to
two ``clk_dsp`` edges. The access then took table 0, address 0, and
read-cleared noise word 0, whose result nobody took. The request now carries
a copy of ``TBL_CTRL``'s select and address without reset, and ``TBL_CTRL``
still reads back its own reset fields (0x0000).

The settings copy had no reset so that a ring reset would leave it, but its
load enable, ``settings_start``, is true in the reset state, so the copy took
the registers' reset values at every ``clk_ring`` edge of a ring reset while
the sequencer could still capture it. The first repair gated the load with
the ring reset itself.

The status word's bit 3 was loaded at ``clean_valid``, 23 cycles after
``lane_start``, where ``sets`` counts the set. It is now loaded at
``lane_start``, when the set's tag is already held.

Two reviews of the repair against the requirements and the defects' cases
(design review, Change review: release 1.5) found that each copy's load
enable could still pulse, or load reset values, as a ring reset asserted
with some skew in the reset tree (R1, R4). Each copy now loads under a
flip-flop that resets to 0, one ``clk_ring`` edge before its request rises.
A settings transfer therefore starts two ``clk_ring`` cycles later than in
release 1.4, and a table request one cycle later.

At the ports
------------

``make ring-reset-test`` runs each defect's case at the block's ports, at
144 and 160 MHz, on one Verilator build (``tests/ringreset``). The table part
reads the status word while ``rst_ring_n`` falls at each eighth of a
``clk_dsp`` cycle across the request's arrival in ``u_tbl``, and at the copy's
load and request edges, then checks noise word 0 and baseline word 5 against
a second instance that gets the same clocks, samples, frames and reset but no
status read. The settings part writes ``GAIN0`` with the sequencer stopped and
lets ``rst_ring_n`` fall at each half ``clk_afe`` cycle across the request's
arrival, at four phases of the request against ``clk_afe``. The epoch part
reads the status word around the first set of 32 scans, each of which
toggles the epoch. A guard fails any run whose request rises at another edge
than the one its sweep is placed on.

==================  =============================================  ================================================
Part, per grade     Release 1.4's RTL (``-fault release14``)       Release 1.5
==================  =============================================  ================================================
Table               16 of 42 moments lost noise word 0             42 moments, word 0 and word 5 kept, ``TBL_CTRL``
                                                                   0x0000 after every reset
Settings            7 of 48 (144 MHz) and 4 of 48 (160 MHz)        only the old or the written gains while
                    showed the reset values on ``afe_gain``        ``rst_ring_n`` was low (written at 28)
Epoch               24 of 32 reads with the wrong bit 3            bit 3 always the epoch of set ``sets``
==================  =============================================  ================================================

The test can't show a mix of bits taken as a reset edge meets a capture
edge, and its grids avoid exact coincidence. Those cases were argued and
modelled by the change review (R1, R4). The locked bench passes unchanged.

Documents and the latency record
--------------------------------

The specification now gives when each of a set's results appears, the
settings transfer times, when the front-end outputs change, the ring reset's
release in ``clk_ring`` edges and a table access under a dsp reset. The
figures are the RTL's. ``make latency-test`` binds a monitor into a copy of
the locked bench and runs its workload, calibrate, latency2 and report tests
at 144 MHz and 160 MHz with ``clk_afe`` at three ``clk_dsp`` periods, and at
144 MHz with 2.65, then holds every figure to the specification's table.
Run ``m15-latency``, the latency record in the release run's ``make checks`` (12 runs, 125 s):

=========================================  ==============  ==========================
Result, ``clk_dsp`` cycles from the start  Specification   Seen
=========================================  ==============  ==========================
``sets`` counts the set                    1               1
Baseline flag cleared                      25              25
Baseline words written                     32 to 46        32 to 46
Noise words written                        38 to 52        38 to 52
Baseline flag set                          50              50
``rpt_valid`` rises                        192             192
Lane start after the FIFO write            4 to 5          4 to 5 (5 at a ratio of 3)
Settings write to shadow copy (ns)         687.5 at most   604.4 at most
=========================================  ==============  ==========================

With ``clean_valid`` a cycle late in a copy of the sources, every run fails
(``make latency-test-fault``).

The same monitor found that the locked bench's noise test fails when it is
run at 160 MHz clocks, or at 144 MHz with ``clk_afe`` at 2.65 ``clk_dsp``
periods, on release 1.4's sources and on release 1.5's alike (noise word 0
reads zero). Its frame after a ring reset starts with byte 0 at the second
``clk_ring`` edge after ``rst_ring_n`` rises, which the ring node drops, since
the reset is released at that edge (interface, Configuration ring), so the
read of word 0 never happens. The sign-off runs the bench at the design's
clocks (144 MHz, ``clk_afe`` at three periods), where the frame comes later
and the test passes. The bench is locked, so this stays open.

Size check
----------

The limits of both grades now plan 31,000 cells, the requirement's figure,
so the sign-off's size check allows 46,500 logic cells at synthesis.
Release 1.4's netlist passed it under both configurations (run ``size-1.4``,
``signoff run signoff/sonora.toml --only lock,size`` and the same for
``sonora_160.toml``, lock compared):

::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  size         2 of 2 items passed, 6 s
  figures: synth_cells=29475
    cells: 28148 cells (at most 46500), buffers and ties aside; 31000 planned

Release 1.5 synthesizes to 29,481 cells, 28,153 of them logic cells and
6,235 registers, and passes the same check in its release run.

Layout
------

The repair adds twelve flip-flops to the ring node (the table copy's ten and
the two load flip-flops) and changes the table port's epoch load. A metal
change would have had to take flip-flops from the spare clusters, stitch
them into chain 7 and clock them from ring leaves with room, so the repair
went in as one new layout built from the sources with the flow of release
1.4, at 160 MHz with ``THREADS=8``. Every mask is new, and the outline, pins,
pin order and abstract stay release 1.2's.

Trial ``r15-trial-1`` built the first version of the repair (``59985a5``).
Global route read -0.166 ns on one path, the centroid's ``left`` through its
ripple adder into the divider's ``set_divisor``, a path that release 1.4's
synthesized netlist has too. Routed and extracted it had +0.175 ns of setup
and +0.063 ns of hold at the slow corner, and after the ECO +0.175 ns and
+0.050 ns at the fast corner (39,230 cells, 758,031 um2). The reviews then
changed the ring node twice, so this layout was not signed off.

The release sources (``2320f9a``) first stopped the flow in the clock tree
stage: OpenSTA crashed (``seedInputDelayArrival``), also with one thread. The
sizing reads the constraints again with the tree built, and the report and
ring port delays then take the register nearest the mean arrival as their
reference pin. With these sources that register was one of the temporary
twin flip-flops that the sizing adds for the spare clusters' future loads,
and OpenSTA crashes at the next search once a reference pin's instance is
deleted. The sizing now sets propagated clocks without reading the
constraints (``cca6448``). It reads only slews, so the tree is sized as
before, and the port delays take their reference pins at the next reading,
after the twins are gone.

The release build's steps (``make step-record``,
``runs/release15_steps/release-1.5_*``), at 160 MHz:

================  ======  ========  =======  =======  =======  =======
Stage             Cells   Area um2  Setup    Hold     Setup    Hold
                                    slow     slow     fast     fast
================  ======  ========  =======  =======  =======  =======
Placement         36,495  706,934   +0.154   -0.673   +2.079   -0.273
After the tree    38,931  753,849   +0.127   +0.084   +1.800   +0.050
Global route      38,931  753,919   +0.131   +0.084   +1.800   +0.050
Routed            38,931  753,919   +0.041   -0.083   +1.799   -0.064
After the ECO     39,051  755,984   +0.107   +0.150   +1.819   +0.053
================  ======  ========  =======  =======  =======  =======

Cells and area leave out fill, taps and antenna diodes. Placement hold is
with ideal clocks and before hold repair (332 endpoints). The global route
stage itself read -0.095 ns on its own parasitics, on the centroid path
above, and repaired it by sizing. Routed and extracted, the class report
found no failing setup endpoint and one failing hold endpoint, the noise
estimator's ``half_done`` into the noise table's ``A_DIN`` (-0.064 ns). The
ECO's first round, on its own parasitics, read 8 setup endpoints at up to
-0.019 ns on the report port's input paths, resized 2 cells for them and
added 39 hold buffers. Its shift round added 69 hold buffers, and its last
round resized one more cell.

Release run
-----------

Run ``release-1.5`` built the release sources in a fresh clone with an empty
build folder at ``THREADS=8``: the flow from ``3befadf``, whose sources and
flow scripts are those of ``2320f9a``, until the clock tree stage crashed,
and from ``cca6448`` on, after the fix above, in the same clone and build.
The stages before the clock tree are the same at both commits, and every
stage depends on its inputs' content, so the build is the one that
``cca6448`` makes from scratch. ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` then ran at ``d703881``, whose flow inputs are
those of ``cca6448``. It wrote the hand-off views and gave SIGNOFF PASS under
both configurations (29 checks passed each). That clone lay outside the work
folder, so the sign-off found no lock to compare and said so (``lock`` not
applicable), and the two ``--release`` runs below, from a clone inside it,
compared the lock.

::

  SIGNOFF PASS sonora_160: 29 passed; not applicable: lock, frozen, levels, faults, record
  figures: bench_set_cycles=48 synth_cells=29481 die_area_um2=2.4053e+06 core_area_um2=2.337e+06
    cell_area_um2=7.567e+05 wire_length_um=1.9789e+06 power_mw=37.553 period_ns=6.25
    setup_slack_ns=0.047105 hold_slack_ns=0.048293
  SIGNOFF PASS sonora: 29 passed; not applicable: lock, frozen, levels, faults, record
  figures: bench_set_cycles=48 synth_cells=29481 die_area_um2=2.4053e+06 core_area_um2=2.337e+06
    cell_area_um2=7.567e+05 wire_length_um=1.9789e+06 power_mw=33.889 period_ns=6.944
    setup_slack_ns=0.7211 hold_slack_ns=0.048293

``make checks``, the last step of ``make signoff``, stopped at the gating
test. Its lock step against the sources of ``cc28927`` now differed 450 ns
into each equivalence run, at ``afe_sel_ref``, because the repair starts the
settings transfer two ``clk_ring`` cycles later on purpose. The lock-step
tests (``make gating-test``, ``make grade-equiv``) now apply the repair to
their reference commit's sources (``tests/gating/ring_repair.patch``,
``6806991``), so they compare everything but the intended change, and both
pass again. At ``6806991``, which changes only tests, every flow stage of the
build was up to date, and ``make checks THREADS=8`` ran on it by hand.
Every own check passed, in 19 minutes: the scan shift through the eight
chains (6,219 flip-flops), the four-state reset on both netlists, the
controller check (count flip-flops at 733 of chain 4 and 120 of chain 6),
the clock trees, the sixteen gates and their links, TopMetal2 spacing, the
LEF against the layout and against release 1.2's abstract (equal), the ten
Liberty models, the floorplan check on the final layout (67 spare clusters,
worst flip-flop 163.5 um of the 172 um reach, a leaf with room at every
cluster), the report and gating tests, the lane test, the speed-grade tests,
the ring-reset test and the latency record.

``signoff run signoff/sonora_160.toml --release`` and ``signoff run
signoff/sonora.toml --release`` on the same build, at ``2fef407`` with the
figures of the run recorded in ``runs/signoff.csv``, each gave SIGNOFF PASS
with 31 checks passed, the lock compared, the record of figures included
(16 of 16), the goals met (the 144 MHz power goal among them) and the
release bars met.

``make checks-fault THREADS=8`` at ``6806991`` on a copy of the build
(``build/flow`` and the 144 MHz sign-off's folder) exited 0 in 29 minutes,
with every planted fault failing as required (run record Own checks on
planted faults, section Release 1.5), the new ring-reset and latency faults
among them.

CI (``.ci/run`` with an empty home folder, in a fresh clone of ``d703881``
with an empty build folder, beside the release run) passed in 29 minutes
(``ci-15``): the bench, coverage and mutants on the RTL (26 of 30 and 18 of
20), the report tests, the ring-reset test, the 16 no-pen mutants, the flow
through placement with the floorplan check (54.3% utilization without
spares, 54.9% with them), and the early sign-off of the placed database
under both configurations. ``d703881`` differs from ``6806991`` in the
lock-step tests' reference and records only, and CI runs neither lock-step
test.

The worst setup path at 160 MHz, +0.047 ns in functional and capture mode at
the slow corner, runs from the port ``rpt_ready`` to the report register
``u_rpt.rpt_data[60]``, within the MCU port budget. At 144 MHz the same
layout has +0.721 ns. The worst hold, +0.048 ns, is in shift mode at the fast
corner, from the ring node's settings copy to the sequencer's shadow copy.

Against release 1.4
-------------------

The sign-off's figures on the routed layouts (release 1.4 from run
``release-1.4``), power on the workload at each grade's clocks:

=========================================  ===============  ===============  ===============  ===============
Figure                                     1.4, 144 MHz     1.5, 144 MHz     1.4, 160 MHz     1.5, 160 MHz
=========================================  ===============  ===============  ===============  ===============
Sign-off                                   SIGNOFF PASS     SIGNOFF PASS     SIGNOFF PASS     SIGNOFF PASS
Setup, slow (ns)                           +0.681           +0.721           +0.007           +0.047
Hold, fast (ns)                            +0.050           +0.048           +0.050           +0.048
Power (mW)                                 33.71            33.89            37.34            37.55
Clock network                              7.75             7.91             8.58             8.76
Sequential                                 15.35            15.35            17.00            17.01
Combinational                              3.51             3.53             3.89             3.92
Macro (SRAMs)                              7.10             7.10             7.87             7.87
Static IR drop                             0.08%            0.09%            0.08%            0.10%
Cells at synthesis                         29,475           29,481           same layout      same layout
Cells placed and routed                    39,111           39,182
Standard-cell area (um2)                   755,233          756,697
Utilization, routed                        57.0%            57.1%
Wire length (um)                           1,976,891        1,978,935
=========================================  ===============  ===============  ===============  ===============

The repair costs 6 cells at synthesis and 12 flip-flops. The rest of the
difference is the new layout: 0.16 mW more in the clock network at 144 MHz,
where the tree is built anew on the new placement. By part (``make
power-report`` on the 144 MHz sign-off of each run), in mW:

==================================================  =====  =====
Part                                                1.4    1.5
==================================================  =====  =====
Controllers                                         0.03   0.03
Trunk                                               0.12   0.12
Drive buffers                                       0.30   0.30
Gates and the gate-stage buffers                    0.08   0.08
Roots                                               0.21   0.21
Level 3                                             0.43   0.46
Level 2                                             1.27   1.38
Leaves                                              3.11   3.14
Trees of ``clk_afe``, ``clk_ring``, ``scan_clk``    2.20   2.19
Register clock pins (in sequential)                 11.74  11.75
SRAM clock pins (in macro)                          6.84   6.84
==================================================  =====  =====

The second level of the ``clk_dsp`` tree takes most of the rise, 0.11 mW.

The clock tree check of ``release-1.5`` on the final layout (extracted,
capacitance scaled as the sign-off scales it), against release 1.4's:

=======================================  =====================  =====================
``clk_dsp``, func and capture            Release 1.4            Release 1.5
=======================================  =====================  =====================
Slow: min / mean / max (ns)              2.061 / 2.301 / 2.438  2.024 / 2.313 / 2.461
Slow: skew over every sink (ns)          0.377                  0.438
Slow: registers alone (ns)               2.140 to 2.438, 0.298  2.152 to 2.461, 0.309
Slow: SRAM clock pins (ns)               2.061 to 2.168         2.024 to 2.194
Fast: min / mean / max (ns)              0.879 / 0.975 / 1.038  0.866 / 0.981 / 1.075
Fast: skew (ns)                          0.158                  0.209
``clk_afe`` slow / fast skew (ns)        0.058 / 0.038          0.175 / 0.087
Clock-path transition, worst (ns)        0.307                  0.318
=======================================  =====================  =====================

Every figure is inside its limit. The registers spread 0.01 ns more than in
release 1.4, again over the 0.25 ns design target. ``clk_afe`` skew rose
from 0.06 to 0.17 ns: its earliest sinks are now the front end's
``samples_in`` registers at the pins, 0.14 ns before the mean.

Open items
----------

- Setup at 160 MHz is +0.047 ns, on the report port's input budget.
- The registers' ``clk_dsp`` skew is 0.309 ns against the design target of
  0.25 ns, and ``clk_afe`` skew is 0.17 ns, up from 0.06 ns.
- The sign-off counts 26 of 30 mutants. Release 1.4's two lane mutants
  survive the locked bench (``make lane-test`` kills both), and mutant 13 of
  the table port is equivalent under the repair (run record Mutants).
- The locked bench's noise test fails at 160 MHz clocks and with ``clk_afe``
  at 2.65 ``clk_dsp`` periods, because its frame after a ring reset starts
  before the ring node takes frames. It passes at the sign-off's clocks.
- The ring-reset test is a zero-delay simulation. The races of R1 and R4 at
  a reset's assertion were modelled by the change review, not measured with
  the layout's reset-tree skew. A dsp reset as the table port answers has
  the same shape for the status word, in code that this release does not
  change (design review, Change review: release 1.5).
- The lanes' and the noise estimator's gate enables were not measured apart
  on this layout (Floorplan and clocking, gate table).
- The controller check simulates the clocks at 144 MHz only, and power was
  not estimated at each stage, as in release 1.4.
