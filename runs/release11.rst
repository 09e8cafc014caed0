Release 1.1
===========

Release 1.1 keeps the RTL, the outline, the pins and every target of
release 1.0, and changes the layout for what follows a release: spare cells
for metal-only fixes (record Spare cells), designed trees for the resets
and the scan enable (record Control-net trees), a clock-path transition
limit with the clock entries rebuilt to meet it (record Clock-path
transition on the release-1 layout), and early and shift-mode timing
models (record Timing models: early arrivals and shift mode). The four were built together,
so the figures below compare the whole of release 1.1 with ``release-1``.

Integration runs
----------------

``int-1`` was ``make signoff THREADS=8`` with all four changes, in a
separate clone and build folder. Every stage ran, and the sign-off failed
on reset timing alone (``record`` failed too, since the figures had moved
and the run wrote no record)::

    FAIL  slack        58 of 60 items passed
        fail recovery/func/slow_1p08V_125C: -0.73658 ns (at least 0), u_rst_dsp.released_n_reg/Q to
          u_lane[1].g_channel[0].u_channel.tap[10]_reg/RESET_B; 13 of 4988 endpoints miss, by 2.956 ns in all
        fail setup/func/slow_1p08V_125C: -0.56241 ns (at least 0), u_rst_dsp.released_n_reg/Q to
          u_lane[1].u_bank.write_data[24]_reg/D; 30 of 12632 endpoints miss, by 10.63 ns in all
    SIGNOFF FAIL sonora (not signed off): 29 passed; failed: slack, record

The ECO's own capacitance check sets a design-wide limit of 255 fF (85%
of the kit's 300 fF default) and sizes up every driver over it, or puts an
``sg13g2_buf_4`` at its pin when the cell has no larger size. It flagged
the reset tree's root, an ``sg13g2_buf_16`` whose own limit is 4.8 pF,
and hung the whole tree on a ``sg13g2_buf_4``::

    eco: buffer at rst_dsp_tree_root/X
    rst_dsp_tree_root_X_buffer11929/X       0.2550    0.3140   -0.0590 (VIOLATED)

The check now compares each flagged driver with its own Liberty limit, less
the same margin. The own checks of ``int-1`` all passed once the scan shift
simulation left the spare flip-flops out (it had stopped with ``SCAN FAIL:
58 scan flops are in no chain``).

``int-2`` was the corrected ECO on ``int-1``'s routed layout, judged by
``signoff run --only slack,electrical``. Recovery was back at +1.08 ns, and
one lane path missed setup by 12 ps at the slow corner (tap to the bank's
write data, a carry chain of 22 cells). The ECO's last round had fixed it
in its own view with two pin swaps (+0.078 ns) and then routed no net
again, because its list of changed cells compared masters and places only.
``int-3`` routed the swapped pins' nets again and still missed by 11 ps. A
swapped net keeps no parasitics in the round's SPEF, so the repair saw it
as bare pins and the gain was not real. ``int-4`` let the routed rounds
only size cells, which keeps every net's parasitics, and passed with
+0.106 ns.

In ``int-4`` the ECO's ``repair_design`` had hung seven leaf groups of the
``clk_dsp`` reset on new ``sg13g2_buf_1`` cells, since it counts the
antenna diodes on a net as loads, and a few leaves that straddle a bank
drove their routes with over 1 ns of slew (record Control-net trees). ``int-5``
keeps the trees' nets out of ``repair_design`` and sizes up a tree buffer
whose loads see more than 0.5 ns on the extracted wires.

=======  ====================================================  ===========  ===========  ======
Run      ECO                                                   Setup (ns)   Recovery     Hold
=======  ====================================================  ===========  ===========  ======
int-1    as in release 1.0                                     -0.562       -0.737       +0.051
int-2    drivers held to their own limit                       -0.013       +1.077       +0.050
int-3    and swapped nets routed again                         -0.011       +1.090       +0.050
int-4    and sizing only in the routed rounds                  +0.106       +1.088       +0.050
int-5    and the trees kept from repair_design, sized          +0.078       +2.558       +0.051
=======  ====================================================  ===========  ===========  ======

Setup and hold are the sign-off's worst over all modes and corners,
recovery the worst of ``clk_dsp`` at the slow corner. ``int-2`` to
``int-5`` each reran only the ECO on ``int-1``'s routed layout.

The release run
---------------

``release-1.1`` is release 1.1, at commit ``56e42b3``: a fresh clone inside
the work folder, an empty build folder, and then

::

    make signoff THREADS=8 SIGNOFF_FLAGS=--record      # 69 minutes
    signoff run signoff/sonora.toml --release
    make checks-fault THREADS=8

``make signoff`` ran the flow (route 10 minutes, ECO 21), the hand-off
views, the sign-off and the own checks, and exited 0::

    SIGNOFF PASS sonora: 30 passed; not applicable: frozen, levels, faults, record
    figures: bench_set_cycles=48 synth_cells=30611 cell_area_um2=7.6789e+05 power_mw=43.942
      setup_slack_ns=0.077667 hold_slack_ns=0.0505

Every database from synthesis to the signed-off layout, the final netlist
and DEF were identical byte for byte to those of ``int-5``, which had been
built in another folder from the same sources (``int-1``'s flow and
``int-5``'s ECO), so the integration figures of ``int-5`` are those of the
release. Bench, coverage (99.3% lines, 98.8% branches), mutants (96.7%,
control 90%), equivalence, gate simulation, crossings, LVS (12 of 12),
DRC, routing, antennas, the grid, IR drop and power passed, the lock
compared, and the outline goals held.

``signoff run signoff/sonora.toml --release`` on the same build folder then
passed the release bars, nothing open, with the figures of ``make
signoff``'s record in its working copy of ``runs/signoff.csv`` (committed
after the run)::

    PASS  record       16 of 16 items passed
    SIGNOFF PASS sonora: 31 passed; not applicable: frozen, levels, faults

In release mode the sign-off left out the kit's extra DRC rules ("this is
a release of over 10,000 cells"). ``make signoff``'s whole run had checked
them on the same GDS, and both runs noted that density was not checked.
``make checks-fault`` then ran on the same build, and every own check failed
on its planted fault, the new ones included (run record Own checks on
planted faults).

The two commits between ``56e42b3`` and release 1.2's ``8ee998a`` add the
run's records and figures to ``runs/``, ``doc/`` and the README, and change
no RTL, flow, constraint or check. CI (``.ci/run`` with an empty home
folder and an empty build folder) passed on ``56e42b3`` in 7 minutes
(``ci-5``).

The design is signed off in release 1.1, and the pending list is empty.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Measured
     - Run
   * - Throughput
     - one set per 48 ``clk_dsp`` cycles
     - 48 cycles a set
     - ``release-1.1``, bench ``test=workload``
   * - Cells
     - about 31,000
     - 30,611 at synthesis, 39,524 placed and routed, 1,160 of them spares
     - ``release-1.1``
   * - Utilization at the start
     - 53%
     - 52.9% at the floorplan, 57.6% routed
     - ``synth-1``, ``release-1.1``
   * - Setup slack, all modes, all corners
     - 0 or better
     - +0.078 ns (func and capture, slow)
     - ``release-1.1``
   * - Hold slack, all modes, all corners
     - 0 or better
     - +0.051 ns (func and shift, fast)
     - ``release-1.1``
   * - Insertion delay ``clk_dsp``, func and capture
     - 2.7 ns at most
     - 2.16 ns slow, 0.95 ns fast
     - ``release-1.1``, own check
   * - Insertion delay ``clk_afe``, func and capture
     - 2.7 ns at most
     - 1.35 ns slow, 0.57 ns fast
     - ``release-1.1``, own check
   * - Skew ``clk_dsp`` / ``clk_afe``, func and capture
     - 0.6 ns / 0.8 ns
     - 0.22 / 0.16 ns slow, 0.12 / 0.07 ns fast
     - ``release-1.1``, own check
   * - Clock-path transition, every tree, mode and corner
     - 0.4 ns (constraints)
     - 0.233 ns worst (slow)
     - ``release-1.1``, own check
   * - Static IR drop
     - 3% per rail
     - 0.13% (1.38 mV)
     - ``release-1.1``
   * - Power, workload
     - none
     - 43.9 mW, 12.9 mW of it clock
     - ``release-1.1``
   * - DRC, LVS
     - clean
     - clean, 12 of 12 LVS items
     - ``release-1.1``
   * - Controller check
     - exact pulses, no partial pulse
     - pass, both domains, both counts
     - ``release-1.1``, own check
   * - Scan chains
     - eight, every flop but the controllers' and the spares
     - 8 chains, 6,135 flops, shift passes
     - ``release-1.1``, own check
   * - Spare cells
     - every flip-flop within the reach
     - 58 clusters, worst flip-flop 186.0 um of 195 um
     - ``release-1.1``, own check
   * - Die
     - 1,899.45 x 1,266.30 um, fixed at RTL freeze
     - 1,899.45 x 1,266.30 um (goal holds)
     - ``release-1.1``
   * - Hand-off views
     - match the block
     - LEF check, and Liberty check of ten models (late and early, func and
       shift) pass
     - ``release-1.1``, own checks

Timing
------

Worst slack in ns over every path group of each mode and corner, with 5%
derates and the specification's uncertainty:

=========  ==============  ==========  =========
Mode       Corner          Setup       Hold
=========  ==============  ==========  =========
func       slow            +0.078      +0.168
func       typical         +1.665      +0.099
func       fast            +2.370      +0.051
capture    slow            +0.078      +0.168
capture    typical         +1.665      +0.099
capture    fast            +2.370      +0.051
shift      slow            +4.279      +0.150
shift      typical         +5.271      +0.076
shift      fast            +5.812      +0.051
=========  ==============  ==========  =========

The worst setup path is a lane's carry chain from a tap into its bank's
write data (``u_lane[0].g_channel[1].u_channel.tap[0]_reg`` to
``u_lane[0].u_bank.write_data[26]_reg``). Release 1.0 kept +0.159 ns there.
The ECO's setup margin is 50 ps on its own view, and sizing alone reached
+0.078 ns at sign-off. Worst recovery is +2.56 ns (``clk_dsp``, slow),
against +1.84 ns in release 1.0.

Against release 1.0
-------------------

========================================  ==============  ==============
Figure                                    release-1       release-1.1
========================================  ==============  ==============
Cells placed and routed                   38,767          39,524
Standard-cell area                        757,242 um2     767,894 um2
Utilization, routed                       57.1%           57.6%
Setup, worst                              +0.159 ns       +0.078 ns
Hold, worst                               +0.050 ns       +0.051 ns
Power, workload                           43.98 mW        43.94 mW
Clock power                               13.0 mW         12.9 mW
Static IR drop                            0.17%           0.13%
``clk_dsp`` insertion / skew, slow        2.23 / 0.31 ns  2.16 / 0.22 ns
``clk_dsp`` insertion / skew, fast        1.02 / 0.17 ns  0.95 / 0.12 ns
``clk_afe`` insertion / skew, slow        1.34 / 0.18 ns  1.35 / 0.16 ns
``clk_afe`` insertion / skew, fast        0.57 / 0.09 ns  0.57 / 0.07 ns
``clk_ring`` insertion, slow              1.90 ns         1.32 ns
Worst clock-path transition, slow         0.865 ns        0.233 ns
Worst reset recovery, ``clk_dsp``, slow   +1.84 ns        +2.56 ns
Spare cells                               none            1,160
========================================  ==============  ==============

Insertion and skew are the clock check's, at the clock pins with extracted
and scaled parasitics, in ``func`` and ``capture`` alike. The spares add
13,891 um2, and the control trees have fewer buffers than the repair
strings they replace (1,634 against 2,008), so the area grew by 10,652 um2
in all.

Weak points
-----------

These are weak points rather than misses:

- The hand-off SPEF uses the kit's nominal extraction rules, scaled in
  capacitance only, and SRAM paths rest on the kit's macro models, so those
  timing figures are estimates (integration notes).
- OpenSTA writes only late arrivals, so the early models are derived from
  the late ones and the layout's earliest arrivals by our own script. The
  model check's tolerance (3% or 10 ps) is wider than the early-late gap
  without derates (at most 7.2 ps), so it cannot tell an early model from a
  late one, and neither model holds the 5% derate. There is no
  capture-mode model and no ``shift`` model at the typical corner.
- The control trees' leaf groups are cut by position alone, and a group can
  straddle a bank. The ECO sizes such a leaf up on its routed wires. A leaf
  net with an antenna diode drives nine pins, which the sign-off counts as
  eight, and the builder leaves no room for the diode.
- The spares' reach rests on lumped wire estimates, and no metal-only fix
  has been made with them yet. The floorplan check's utilization figure
  leaves the spares out (it prints both).
- The bank clock antenna seen in ``elec-1`` was not fixed at its cause. It
  went away with the rebuilt clock tree.
- Two helpers are written twice: ``flow/control_trees.tcl`` repeats the
  macro keep-off of ``flow/cts.tcl``, and ``scripts/control_nets.tcl`` the
  scaled extraction of ``scripts/clock_tree.tcl``. They are left so for this
  release, whose commit is the one that was built.

Not run or not checked
----------------------

- ``int-2`` to ``int-5`` were judged by ``signoff run --only
  slack,electrical`` alone, and their own checks (run on ``int-1`` and
  ``int-5``) by the same scripts as the release.
- The spares' share of the figures above cannot be told apart from the
  trees', since they were built together.
