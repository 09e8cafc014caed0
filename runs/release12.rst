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
``8ee998a`` ran for 2 hours 6 minutes. Release 1.1's part gave SIGNOFF PASS
with 30 checks passed and figures equal to its record, and its GDS matched
the fingerprint. The change's part::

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
required (run record Own checks on planted faults).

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
