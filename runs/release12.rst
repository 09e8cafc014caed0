Release 1.2
===========

Release 1.2 drops repeated no-pen reports (specification, section Reports)
and is made in metal on release 1.1's signed-off layout with the spare cells
of cluster 7. The RTL, model and bench changes are patches applied to a copy
in the build folder, the layout change is the committed gate list, and the
change has its own sign-off configuration, with a frozen section against
release 1.1's database. The figures below are from run ``release-1.2``
(commit ``8ee998a``, a fresh clone with an empty build folder) against
``release-1.1``.

A valid report with neither pen bit is now sent once and then dropped until
a pen report, an overrun or a ``clk_dsp`` reset, so the MCU is no longer
woken at every scan by a report that only says that no pen is present
(specification, section Reports; interface document, section Reports). The
change can't be turned off.

Only Metal1, Via1, Metal2, Via2 and Metal3 change, so release 1.2 needs
those five new masks and keeps every other mask of release 1.1. Every cell,
its place and orientation, the fill, the pins, the outline, and every wire
on Via3 and above are release 1.1's, which the change's sign-off holds
against release 1.1's signed-off database (``[frozen]``).

How the change is built
-----------------------

The make targets, scripts and configurations named in this record are
those of commit ``8ee998a``.

- Release 1.1's RTL, testbench and flow scripts are unchanged, and ``make``
  rebuilds release 1.1 first. Its GDS must then match, layer by layer, the
  committed fingerprint of the GDS that was signed off
  (``runs/release11_gds.txt``, taken from the ``release-1.1`` build), or the
  change stops (``make change-base``).
- The RTL, model and bench changes are patches under ``eco/release12/``,
  which make applies to a copy in the build folder. The copy is synthesized
  only to find what changed (one register, ``u_rpt.quiet_reg``) and as the
  reference for equivalence.
- The gate list ``eco/release12/gates.txt`` maps the change onto eleven
  spare cells of cluster 7, between the report header and the report
  interface, and moves ten pins of placed cells. The new flip-flop is
  ``spare_7_sdfrbpq_1_0``. Its clock comes from a ``clk_dsp`` leaf that had
  room, its reset and scan enable from leaves split with the cluster's
  buffer and inverter pair, and it sits on chain 5, so 6,136 flip-flops are
  on chains.
- The 26 changed nets are routed on Metal1 to Metal3 with every other wire
  held, and spliced back into the patched layout (Floorplan and clocking,
  section Using a spare; section Routing below).
- ``signoff/sonora_change.toml`` signs the change off with the same locked
  limits, the resynthesized copy as ``files.synth``, the changed copy as the
  design and bench, the frozen section, and ``cells_added``,
  ``cells_removed``, ``cells_resized`` and ``cells_moved`` at 0 as goals.
  The frozen section lists under ``layers`` the layers that must stay as
  they were (Via3 to TopMetal2), since the sign-off compares what it names.

Base
----

Release 1.1's build folder from run ``release-1.1`` was still on the
machine, so the fingerprint of its signed-off GDS was taken from it
(``release11_gds.txt``, written by ``scripts/gds_fingerprint.py``): 28
layers, each with its shape count and a hash over every cell's shapes on
that layer and the placements that reach it, with the header dates left
out. A second build of the same sources (``int-5``) matches on all 28
layers, although its file differs from the signed-off one in 1,572 bytes,
all of them dates. ``release-1.2`` rebuilt release 1.1 from its sources and
matched too. With one Metal2 rectangle moved by 0.48 um the compare fails
on Metal2 alone::

    Metal2.drawing (10/0): 2419091 shapes, reference 2419091
    GDS DIFFER: 1 of 28 layers differ: Metal2.drawing (10/0)

What changed
------------

The changed copy's synthesis differs from release 1.1's in one register and
in the report interface's cells::

    unit            base  changed
    u_noise         4782     4788
    u_rpt            354      360
    register added: u_rpt.quiet_reg -> spare_7_sdfrbpq_1_0
    CHANGE PASS: 1 registers added, each on a spare of the gate list

``u_noise`` maps to six more cells although its RTL is unchanged. The
changed netlist serves only as the reference, and ``equiv`` proves the
final netlist, with release 1.1's ``u_noise``, against it.

The gate list puts the new logic on cluster 7 at (1,051, 1,123) um, which is
80 to 100 um from the centroid's report header, from ``report_valid`` and
from the report interface's gates that it connects. Cluster 8 lies in the
middle of the report interface's flip-flops but 145 to 190 um from those
pins. The report interface takes ``accepted``
where it took ``report_valid``, so three of its pins move to the new net,
and the overrun term comes from its existing gate ``u_rpt._216_``.

==================  =================  ===================================
Spare               Kind               RTL
==================  =================  ===================================
``sdfrbpq_1_0``     ``sdfrbpq_1``      ``quiet``
``mux2_1_0``        ``mux2_1``         quiet's next state
``a21oi_1_1``       ``a21oi_1``        update of quiet, inverted
``xor2_1_0``        ``xor2_1``         copy of ``report_data[63]``
``nor2_1_0``        ``nor2_1``         neither pen bit
``mux2_1_1``        ``mux2_1``         ``no_pen``
``xnor2_1_0``       ``xnor2_1``        ``!report_valid``
``a21oi_1_0``       ``a21oi_1``        ``accepted``
``buf_1_0``         ``buf_1``          reset leaf, split
``inv_1_0``, ``1``  ``inv_1``          scan enable leaf, split
==================  =================  ===================================

Eleven of the cluster's twenty spares are used. Two of its five tie cells
now tie nothing, and the other nine cells keep their ties.

Clock, reset, scan enable and chain
-----------------------------------

The flip-flop's clock comes from leaf ``clk_dsp_regs_l1_189``, which drove
three loads, 40 um away. It clocks centroid flip-flops; the nearest leaf of
the report interface's own flip-flops with room (``clk_dsp_regs_l1_207``,
six loads) is 115 um from the cluster, and the paths between the new
flip-flop and the report interface keep +0.97 ns of setup and +0.28 ns of
hold on leaf 189. It joins chain 5 between ``u_cent.previous[8]_reg``
and ``u_cent.peak[6]_reg``, whose clock is the same leaf, so the chains
hold 745, 745, 745, 745, 744, 746, 1,263 and 403 flip-flops (6,136). Chain 4
with the dsp controller's count flop and the longest chain are unchanged.

Every reset and scan enable leaf near the cluster drives eight loads. The
cluster's buffer splits reset leaf 452, taking three of its flip-flops and
the new one, and the cluster's inverter pair splits scan enable leaf 663 the
same way. At the pins that the change touched (``make change-paths``,
slow corner for setup and recovery, fast for hold, ns):

====================================  ===============  ===============
Pin and check                         ``release-1.1``  ``release-1.2``
====================================  ===============  ===============
``peak[6]`` clock arrival, func slow  2.036            2.043
``peak[6]`` clock arrival, func fast  0.885            0.888
moved resets: arrival, func slow      5.331            5.596
moved resets: recovery, func slow     +3.051           +2.855
moved resets: removal, func fast      +1.182           +1.253
moved scan enables: setup, shift      +19.816          +19.592
moved scan enables: hold, shift fast  +0.822           +0.896
``quiet`` D: setup / hold             n/a              +0.972 / +0.279
``quiet`` reset: recovery / removal   n/a              +2.854 / +1.257
``quiet`` SCD: hold, shift fast       n/a              +0.199
``peak[6]`` SCD: hold, shift fast     +0.192           +0.204
====================================  ===============  ===============

The extra stage adds 0.27 ns to the four resets behind it. The worst
recovery of the ``clk_dsp`` reset stays +2.558 ns, on a lane tap far from
the change (``make change-control-nets``). The clock check gives the same
``clk_dsp`` insertion and skew as release 1.1, 2.16 / 0.22 ns at the slow
corner and 0.95 / 0.12 ns at the fast one, and the worst clock-path
transition stays 0.233 ns. The control-net report follows the scan enable
tree only through buffers, so it counts the inverter pair's input as a sink
and leaves the four pins behind it to the table above.

Routing
-------

The 26 changed nets are the eleven new ones, the tie nets of the cluster,
the nets whose pins moved or that gained a load, and one neighbour. They
were routed on Metal1 to Metal3 in a session read from the patched DEF, with
the other 38,881 nets held as special nets (625,150 shapes). The global
router does not count held wires against its capacity, so its map shows
no congestion near the report interface under the memories' pins; the
detailed router's markers were the measure. Five runs found, one at a
time, what the router could not do with every neighbour held (``chg-1`` to
``chg-5``), and ``chg-2`` also showed that the frozen section must name the
held layers, since the sign-off fails every change on the layers it names:

- Splitting reset leaf 451 left one Metal2 spacing marker at
  ``u_cent.right[12]_reg``, whose clock wire, held, runs 0.48 um from its
  reset pin. Leaf 452 routed clean.
- Taking ``report_data[63]`` for two new loads gave the header flip-flop
  nine (``electrical`` failed at 8), and its copy behind buffer
  ``place7844`` left a spacing marker at that buffer's pin against the held
  ``report_data[45]``. The XOR gate now makes a local copy, a single new
  load on the header flip-flop.
- ``pen_y`` and scan enable leaf 664 had wires on Metal4, which a changed
  net loses, so the change takes the valid-gated pen bits and leaf 663, and
  the route stage stops on a changed net with wires above Metal3.
- The held Metal2 of ``u_cent._434_`` runs over the XOR gate's output pin.
  That net, on Metal2 and Metal3 only, is routed again with the change (a
  reroute line in the gate list), and ``chg-6`` finished with no marker
  after 27 iterations. ``release-1.2`` routed the same DEF, byte for byte.

Metal1 to Metal3 took the change, so no layer was added. Per net, from
``make change-report``:

===========================  ==================  ==================
Net                          ``release-1.1``     ``release-1.2``
===========================  ==================  ==================
``clk_dsp_regs_l1_189_net``  92.9 um, 10 vias    149.8 um, 12 vias
``eco_accepted``             new net             143.3 um, 18 vias
``eco_no_pen``               new net             26.2 um, 11 vias
``eco_no_pen_axes``          new net             4.0 um, 4 vias
``eco_quiet``                new net             60.5 um, 16 vias
``eco_quiet_hold``           new net             13.3 um, 6 vias
``eco_quiet_next``           new net             19.6 um, 4 vias
``eco_report_n``             new net             1.8 um, 4 vias
``eco_reset_leaf``           new net             55.0 um, 12 vias
``eco_scan_enable_leaf``     new net             48.7 um, 11 vias
``eco_scan_enable_n``        new net             1.4 um, 2 vias
``eco_valid``                new net             18.8 um, 6 vias
``report_data[59]``          90.4 um, 8 vias     160.3 um, 20 vias
``report_data[60]``          87.2 um, 6 vias     147.7 um, 10 vias
``report_data[63]``          218.3 um, 20 vias   249.5 um, 34 vias
``report_valid``             68.5 um, 11 vias    116.5 um, 10 vias
``rst_dsp_tree_l1_452_net``  105.1 um, 20 vias   92.1 um, 17 vias
``scan_en_tree_l1_663_net``  82.1 um, 16 vias    101.6 um, 17 vias
``spare_7_low_0``            25.9 um, 15 vias    no wire
``spare_7_low_1``            19.9 um, 16 vias    12.1 um, 9 vias
``spare_7_low_2``            8.8 um, 13 vias     7.3 um, 6 vias
``spare_7_low_3``            25.9 um, 18 vias    25.8 um, 15 vias
``spare_7_low_4``            15.5 um, 8 vias     no wire
``u_cent._434_``             25.4 um, 4 vias     25.0 um, 4 vias
``u_cent.previous[8]``       45.9 um, 10 vias    73.9 um, 10 vias
``u_rpt._216_``              9.8 um, 2 vias      133.5 um, 9 vias
===========================  ==================  ==================

The new connections add 766 um of wire and 90 vias to the layout. The
frozen check of the change's sign-off:

================  ======
Figure            Value
================  ======
cells_added       0
cells_removed     0
cells_resized     0
cells_moved       0
nets_rerouted     26
================  ======

and it holds base layers, ports, pins, pin order, outline and every layer
from Via3 to TopMetal2 against release 1.1's database. The layers that
changed are Metal1, Via1, Metal2, Via2 and Metal3.

Sign-off
--------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone of
``8ee998a`` with an empty build folder ran for 2 hours 6 minutes. It rebuilt
release 1.1 from RTL and signed it off as before: SIGNOFF PASS with 30
checks passed and figures equal to its record, its GDS equal to the
signed-off one on every layer, and every own check passing. Then it built
the change on it. The change's sign-off gave SIGNOFF PASS with 31 checks
passed and none failing, the lock compared::

    PASS  frozen       13 of 13 items passed, 115 s
    PASS  drc          3 of 3 items passed, 1633 s
    PASS  goals        10 of 10 items passed, 0 s
    SIGNOFF PASS sonora_change: 31 passed; not applicable: levels, faults, record

and every own check passed on the changed layout.
``signoff run signoff/sonora_change.toml --release`` on the same build
gave SIGNOFF PASS with 32 checks passed, ``record`` 16 of 16 included. In
release mode the kit's extra DRC rules are not run (over 10,000 cells),
and density is not checked; the run of ``make signoff`` ran the extra
rules. ``make checks-fault`` exited 0 with every planted fault failing as
required, the change's new ones included (run record Own checks on planted
faults).

The figures that ``--record`` wrote are committed in ``runs/signoff.csv``
(the rows of ``sonora_change``; release 1.1's rows did not move). The
two commits between ``8ee998a`` and ``cc28927``, where release 1.3's work
begins, add the run's records and figures to ``runs/``, ``doc/`` and the
README, and change no RTL, flow, constraint or check. CI
(``.ci/run`` with an empty home folder and an empty build folder) passed on
``8ee998a`` in 20 minutes (``ci-7``), beside the release run.

The design is signed off in release 1.2, and the pending list is empty.

=================================  ===============  ===============
Figure (ns unless given)           ``release-1.1``  ``release-1.2``
=================================  ===============  ===============
Setup, func and capture, slow      +0.078           +0.078
Setup, func and capture, typical   +1.665           +1.665
Setup, func and capture, fast      +2.370           +2.370
Setup, shift, slow                 +2.475           +2.475
Setup, shift, typical              +4.047           +4.047
Setup, shift, fast                 +4.940           +4.940
Hold, func and capture, slow       +0.168           +0.168
Hold, func and capture, typical    +0.099           +0.099
Hold, func and capture, fast       +0.051           +0.051
Hold, shift, slow                  +0.150           +0.150
Hold, shift, typical               +0.076           +0.076
Hold, shift, fast                  +0.051           +0.051
Recovery ``clk_dsp`` reset, slow   +2.558           +2.558
Recovery ``clk_afe`` reset, slow   +17.14           +17.14
``clk_dsp`` insertion/skew, slow   2.16 / 0.22      2.16 / 0.22
``clk_dsp`` insertion/skew, fast   0.95 / 0.12      0.95 / 0.12
Power, workload (mW)               43.94            43.95
Clock power (mW)                   12.94            12.94
Static IR drop                     0.128%           0.128%
Wire length (um)                   1,981,780        1,982,546
Vias                               291,582          291,672
Registers                          6,151            6,152
Cells placed and routed            39,524           39,524
=================================  ===============  ===============

Recovery and removal, worst of every reset, by mode and corner (ns; the
same in both releases, since the worst endpoints lie far from the change):

========  ========================  ========================
Mode      Recovery slow/typ/fast    Removal slow/typ/fast
========  ========================  ========================
func      +2.558 / +4.203 / +5.051  +2.260 / +1.360 / +0.847
capture   +23.27 / +25.00 / +25.96  none timed
shift     +2.474 / +4.047 / +4.940  +1.120 / +0.711 / +0.492
========  ========================  ========================

The workload's power rises by 0.01 mW, since the new flip-flop is clocked
in every cycle, while dropped reports spare a few register loads.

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
     - ``release-1.2``, bench ``test=workload``
   * - Cells
     - about 31,000
     - 30,623 at synthesis of the changed copy, 39,524 placed and routed (as
       release 1.1), 11 of the 1,160 spares used
     - ``release-1.2``
   * - Change
     - metal only, no cell added, removed, resized or moved
     - ``cells_added``, ``cells_removed``, ``cells_resized``,
       ``cells_moved`` 0, 26 nets rerouted, layers Metal1 to Metal3 and Via1
       to Via2
     - ``release-1.2``, frozen check
   * - Setup slack, all modes, all corners
     - 0 or better
     - +0.078 ns (func and capture, slow)
     - ``release-1.2``
   * - Hold slack, all modes, all corners
     - 0 or better
     - +0.051 ns (func and shift, fast)
     - ``release-1.2``
   * - Insertion delay ``clk_dsp``, func and capture
     - 2.7 ns at most
     - 2.16 ns slow, 0.95 ns fast
     - ``release-1.2``, own check
   * - Insertion delay ``clk_afe``, func and capture
     - 2.7 ns at most
     - 1.35 ns slow, 0.57 ns fast
     - ``release-1.2``, own check
   * - Skew ``clk_dsp`` / ``clk_afe``, func and capture
     - 0.6 ns / 0.8 ns
     - 0.22 / 0.16 ns slow, 0.12 / 0.07 ns fast
     - ``release-1.2``, own check
   * - Clock-path transition, every tree, mode and corner
     - 0.4 ns (constraints)
     - 0.233 ns worst (slow)
     - ``release-1.2``, own check
   * - Static IR drop
     - 3% per rail
     - 0.13% (1.39 mV)
     - ``release-1.2``
   * - Power, workload
     - none
     - 43.95 mW, 12.94 mW of it clock
     - ``release-1.2``
   * - DRC, LVS
     - clean
     - clean, 12 of 12 LVS items
     - ``release-1.2``
   * - Controller check
     - exact pulses, no partial pulse
     - pass, both domains, both counts
     - ``release-1.2``, own check
   * - Scan chains
     - eight, every flop but the controllers' and the unused spares
     - 8 chains, 6,136 flops, shift passes
     - ``release-1.2``, own check
   * - Spare cells
     - every flip-flop within the reach of the spares left
     - 57 clusters untouched and 9 spares left in cluster 7, worst flip-flop
       186.0 um of 195 um
     - ``release-1.2``, own check
   * - Mutants of the new logic
     - each killed
     - 15 of 15
     - ``release-1.2``, ``make change-mutants``
   * - Die
     - 1,899.45 x 1,266.30 um, fixed at RTL freeze
     - 1,899.45 x 1,266.30 um (goal holds)
     - ``release-1.2``
   * - Hand-off views
     - match the block
     - LEF and pin order equal to release 1.1's; Liberty check of ten models
       passes
     - ``release-1.2``, own checks

Closed and open
---------------

Closed in release 1.2: the model check now holds early and late times to
2 ps and fails on the late model handed over as the early one (it could not
tell them apart at 3% or 10 ps), and the clock and control-net reports share
one scaled extraction (``scripts/parasitics.tcl``). The spares have now been
used for a metal-only change.

These were open at release 1.2:

- A no-pen report needs all amplitudes of both axes at zero (specification,
  section Centroid), so with noise on any coil a pen-free scan still reports
  a pen and is sent at every scan. The change therefore saves wake-ups only
  while the front end delivers no signal above the baseline. The request
  defines a no-pen report by the pen bits, so this was not changed (design
  review, Change review: release 1.2, F1).
- The bench does not take a report in the cycle where the report register
  is taken with both places full, with no-pen or invalid reports, nor reset
  ``clk_afe`` or ``clk_ring`` with quiet set (findings F4 and F5).
- The new logic sits on cluster 7, next to the pins that it connects
  (``report_valid``, the report header and the report interface's gates 80
  to 100 um away), not on cluster 8 in the middle of the report interface's
  flip-flops, 145 to 190 um from those pins. For the same reason its clock
  comes from leaf ``clk_dsp_regs_l1_189``, 40 um away, which clocks the
  centroid's flip-flops and the chain neighbour ``u_cent.peak[6]_reg``. The
  nearest leaf of the report interface with room (``clk_dsp_regs_l1_207``)
  is 115 um away. Its setup and hold against the report interface keep
  +0.97 and +0.28 ns.
- The global router does not count the held wires against its capacity, so
  its congestion map of the change says nothing. Five routing runs found
  the router's markers at held neighbours one at a time (section Routing).
- The final database of the change is read back from the spliced DEF, not
  edited in place. The cell, pin and layer figures match release 1.1's, and
  the hand-off models differ from release 1.1's by 0.1 ps at most.
- Early models are derived by our own script from the layout's earliest
  arrivals, neither model holds the 5% derate, and at the fast corner the
  check can't tell early from late (the gap is within its 2 ps). There is
  no capture model and no typical ``shift`` model.
- The control trees' leaf groups are cut by position and can straddle a
  bank, a leaf with an antenna diode drives nine pins, and the control-net
  report follows the scan enable tree only through buffers.
- The hand-off SPEF uses the kit's nominal extraction rules scaled in
  capacitance, and SRAM paths rest on the kit's macro models.
- The bank clock antenna of ``elec-1`` was not fixed at its cause.
- ``flow/control_trees.tcl`` repeats the macro keep-off of ``flow/cts.tcl``,
  left so because release 1.1's flow scripts stay as they were built.

Release 1.3 closed the second item with its own report tests, and the
control-net report's tracing through buffers only and the repeated keep-off
(run record Release 1.3).

Not checked
-----------

- The detailed router's own checker skips some of the LEF's enclosure rules
  (the sign-off's note); the kit's DRC deck passed the GDS.
- How often a pen-free scan with noise gives a no-pen report was not
  measured: the specification's centroid gives a no-pen report only when all
  amplitudes of both axes are zero (design review, Change review: release
  1.2, F1).
- The same-cycle case of a report that arrives while the report register is
  taken with both places full is not a directed case with no-pen or invalid
  reports, and a mutant that drops ``!register_free`` from the overrun term
  is not in the mutant set.
