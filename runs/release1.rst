Release 1.0
===========

Fresh build at the signed-off commit
------------------------------------

``rel-a`` was ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh
clone of ``90badbe`` (the records of ``signoff-5``) with an empty build
folder. It did not repeat ``signoff-5``'s layout: its synthesized netlist
had the same cells and connections under other internal names
(``u_lane[1]._2401_`` for ``_2403_``), and from placement on the layout
differed. Two more synthesis runs of the same commit differed from each other
in the same way. The sign-off gave SIGNOFF FAIL with 28 checks passed and one
failing:

::

    FAIL  electrical   22 of 28 items passed
        fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_rx._960_/X 355.5 fF (at most 300)
    PASS  slack        60 of 60 items passed

``u_rx._960_`` is a ``sg13g2_mux4_1`` of the FIFO read, placed 470 um from
its one load. The ECO tries the next drive strength of a driver over its limit, and
the kit has only one size of that mux, so the net was left as it was. Every
own check passed on ``rel-a``.

Causes and fixes
----------------

Synthesis. Yosys ran ABC on a thread pool, and ``rename -enumerate`` numbered
the mapped cells in their order in memory, which differed from run to run.
The names then changed the order in which OpenROAD reads the netlist, and
with it the placement. Synthesis now runs with ``YOSYS_MAX_THREADS=1`` and
writes the design with ``write_rtlil -sort`` before the renaming. Four runs
gave identical netlists, and the CI build ``ci-3`` of the release commit
gave a netlist and a placed database identical byte for byte to
``release-1``'s.

ECO. Three changes to ``flow/eco.tcl``:

- a driver over its limit with no larger size gets a ``sg13g2_buf_4`` at its
  pin, as SRAM outputs already did;
- setup is repaired to a 50 ps margin, because the repaired nets are only
  estimated in the round and routed afterwards (``signoff-5`` met 0 ps in
  the ECO's view and kept 13 ps at sign-off);
- each round reports its slack on the newly extracted wires with the
  capacitance scaled as the sign-off scales it. This figure now equals the
  sign-off's (0.142 ns in ``eco-4``, 0.131 ns in ``eco-5``, 0.159 ns in
  ``release-1``, each the same in both).

=========  ======================================  ===========  ======  ===========
Run        Layout                                  Setup (ns)   Hold    Electrical
=========  ======================================  ===========  ======  ===========
signoff-5  signoff-5, ECO without margin           +0.013       +0.050  pass
eco-4      signoff-5's routed layout, margin ECO   +0.142       +0.050  pass
rel-a      fresh build at ``90badbe``              +0.130       +0.050  fail, 356 fF
eco-5      rel-a's routed layout, new ECO          +0.131       +0.050  pass
release-1  fresh build at ``5e7bc80``              +0.159       +0.050  pass
=========  ======================================  ===========  ======  ===========

``eco-4`` and ``eco-5`` were judged by ``signoff run --only
slack,electrical`` alone. ``rel-a``'s own placement happened to leave more
setup slack than ``signoff-5``'s, with the same ECO.

The release run
---------------

``release-1`` is release 1.0, at commit ``5e7bc80``: a fresh clone inside
the work folder, an empty build folder, and then

::

    make signoff THREADS=8 SIGNOFF_FLAGS=--record      # 55 minutes
    signoff run signoff/sonora.toml --release
    make checks-fault THREADS=8

``make signoff`` ran the flow (route 9 minutes, ECO 16), the hand-off views,
the sign-off and the own checks, and exited 0:

::

    SIGNOFF PASS sonora: 30 passed; not applicable: frozen, levels, faults, record
    figures: setup_slack_ns=0.158657 hold_slack_ns=0.049953 power_mw=43.98 ir_drop_pct=0.172
      placed_cells=38767 cell_area_um2=757242 utilisation_pct=57.1 bench_set_cycles=48

``signoff run signoff/sonora.toml --release`` on the same build folder then
passed the release bars, nothing open, with the figures of ``make signoff``'s
record in its working copy of ``runs/signoff.csv`` (committed after the
run):

::

    PASS  record       16 of 16 items passed
    SIGNOFF PASS sonora: 31 passed; not applicable: frozen, levels, faults

In release mode the sign-off left out the kit's extra DRC rules ("this is
a release of over 10,000 cells"). ``make signoff``'s whole run had checked
them on the same GDS, and both runs noted that density was not checked.
Bench, coverage (99.3% lines, 98.8% branches), mutants (96.7%, control
90%), equivalence, gate simulation, LVS (12 of 12), routing, antennas, the
grid, IR drop (0.17%, 1.86 mV) and power (44.0 mW on the workload, 13.0 mW
of it clock) passed in both runs, and the outline goals held.

Timing
------

Worst slack in ns over every path group of each mode and corner, with 5%
derates and the specification's uncertainty:

=========  ==============  ==========  =========
Mode       Corner          Setup       Hold
=========  ==============  ==========  =========
func       slow            +0.159      +0.129
func       typical         +1.617      +0.079
func       fast            +2.344      +0.051
capture    slow            +0.159      +0.129
capture    typical         +1.617      +0.079
capture    fast            +2.344      +0.051
shift      slow            +0.409      +0.050
shift      typical         +2.930      +0.079
shift      fast            +4.350      +0.052
=========  ==============  ==========  =========

The worst path of each is in ``release1_paths.rst``.

Own checks
----------

==================  ======  ===================================================================
Check               Result  Figures
==================  ======  ===================================================================
Scan shift          pass    8 chains of 403 to 1,263 flops, 5,001 bits compared
Four-state          pass    synthesized and routed netlists, no unknown output in 9,000 cycles
Controller          pass    6 captures at both counts, count flops at 718 of chain 4 and 126 of
                            chain 6, first pulse 22.0 to 24.3 ns (``clk_dsp``) and 79.5 to
                            81.7 ns (``clk_afe``) after the trigger
Clock tree          pass    ``clk_dsp`` 2.23 ns insertion, 0.31 ns skew; ``clk_afe`` 1.34 ns,
                            0.18 ns (slow, func and capture); every tree in the integration notes
TopMetal2           pass    no TopMetal2 shape
LEF abstract        pass    outline, 312 signal pins, 42 TopMetal1 straps, obstructions on Metal1
                            to Metal5
Liberty models      pass    851 arcs and 312 pin capacitances at each of slow, typical and fast
==================  ======  ===================================================================

Repeat build
------------

``rep-2`` was ``make handoff THREADS=8`` in another fresh clone of
``5e7bc80`` with an empty build folder, while nothing else ran. Compared with
``release-1``'s build, the synthesized netlist, the databases of placement,
clock tree, routing, ECO and the final layout, both DEFs and netlists, the
scan chain list, the abstract, the three Liberty models and the pin order
were identical byte for byte. The GDS differed only in its time stamp
(KLayout's layout comparison found no difference), and the SPEF and SDC
views only in their date lines.

Not run or not checked
----------------------

- ``rep-2`` ran no sign-off of its own, since its layout is ``release-1``'s.

- ``eco-4`` and ``eco-5`` ran only the timing and electrical checks.
- The hand-off models' early clock-to-output and output slews are not
  compared (``handoff.rst``).
