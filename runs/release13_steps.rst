Release 1.3 steps
=================

Release 1.3 takes power out of release 1.2's function in two steps, clock
gates in the RTL and then a clock tree sized to its loads. Each step was
judged after the clock tree (``4_1_cts.odb``, before timing repair) with the
project's power report on estimated wires (``make power-estimate``, the
stage's own netlist on the workload run), before it went on to routing.

Measurements first
------------------

The power report on release 1.2's signed-off layout (``make power-report``
on run ``release-1.2``) repeats the sign-off's figures to the microwatt:
43.95 mW, of which the clock network 12.94, the registers 20.20, the SRAMs
7.10, the other logic 3.72 and leakage 0.05. By part, the 627 leaf buffers of
the ``clk_dsp`` tree take 7.08 mW and the 91 level-2 buffers 2.49 mW. The
registers' clock pins draw 16.60 mW of the registers' 20.20, and the 1,847
ungated ``clk_dsp`` flip-flops take 4.45 uW each against 1.3 uW for the noise
estimator's gated ones.

The register load report (``make load-report``, release 1.2's sources on the
workload run, 137,146 ``clk_dsp`` edges) found 439 ``clk_dsp`` register
groups. Outside the lanes and the noise estimator, the ones of 16 bits and
more with a load enable load on 0.0000 to 0.164 of the edges:

===============================  =====  =========  ==============================
Group                            Flops  Enabled    Load condition
===============================  =====  =========  ==============================
``u_corr.u_iq`` bank             452    0.164      ``term_valid``
``u_refs.history``               192    0.021      ``ref_shift``
``u_lctl`` set for the lanes     133    0.021      ``rd_pop``
``u_rpt`` report registers       128    0.0001     ``rpt_ready`` (port), kept
``u_corr.u_iq`` sample queue     96     0.092      start or every second step
``u_tbl.tbl_data``               64     0.0000     table read or status
``u_lctl`` counters              48     0.021      ``lane_start``
``u_cent`` peak search           75     0.010      sample in
``u_corr`` five pipeline groups  135    0.010 to   one stage valid each
                                        0.082
``u_cent`` four more groups      130    0.0001 to  their valid
                                        0.009
===============================  =====  =========  ==============================

Inside the lanes only 24 of each lane's 426 flip-flops hold for more than
three quarters of the lane's own clock edges, and in the noise estimator 225
of 963. Nesting a second gate there would save at most 0.1 mW a lane and
about 0.2 mW in the noise estimator, against a second gate stage on those
branches, so it is left as an open item.

Step figures
------------

All at the slow corner on the workload, ``4_1_cts.odb``, wires estimated
from placement, functional mode. Setup and hold are before the repair after
the tree, so the hold column shows the unrepaired input paths of ``u_rx``.

=======================  ===========  ===========  ===========
Figure                   Release 1.2  Step 1       Step 2
=======================  ===========  ===========  ===========
Power (mW)               43.33        35.51        32.43
Clock                    12.81        10.07        7.22
Sequential               20.21        15.22        14.99
Combinational            3.21         3.13         3.13
Macro                    7.10         7.10         7.10
Standard cells           38,314       36,594       36,593
Cell area (um2)          748,511      729,300      718,198
Setup, slow (ns)         -0.030       -0.380       -0.547
Hold, slow (ns)          -1.092       -1.129       -1.129
Setup, fast (ns)         +2.623       +2.434       +2.468
Hold, fast (ns)          -0.536       -0.567       -0.567
=======================  ===========  ===========  ===========

Release 1.2 is its own build (``/flow/4_1_cts.odb`` of run ``release-1.2``,
release 1.1's base). Step 1 is the gated RTL with every tree buffer at
release 1.2's sizes (``CLOCK_TREE_SIZING=0``, trial ``r13-step-1``), step 2 the
same placement with the tree sized (trial ``r13-cts-5``). The estimate reads
release 1.2's final layout 0.4% low (43.79 against 43.95 mW), almost all of
it in the clock wires.

Step 1 saved 7.8 mW, five in the registers, whose clock pins stop on most
edges, and 2.7 in the clock network, whose leaves behind a closed gate stop
too. It cost 0.35 ns of setup before repair, at the noise estimator's gate
enable, which the repair after the tree took back. Step 2 saved another
3.1 mW, all in the clock network: the leaves fell from 4.92 to 2.82 mW and
the level-2 buffers from 1.80 to 1.18 mW.

Clock tree trials
-----------------

Each trial built the tree on the same placement of the gated RTL. Insertion
and skew are at the slow corner on the placement estimate, which reads 0.1
to 0.3 ns above the extracted figure (release 1.2: 2.48 ns here, 2.16 ns
signed off).

============  =======================================================  =========  =====
Trial         Tree                                                     Insertion  Skew
============  =======================================================  =========  =====
r13-cts-1     every buffer sized on its slew, each large gate a        4.22       0.86
              branch of its own; the wire estimate lost after a
              load's new size
r13-cts-2     estimate renewed at each level; tree pins to 0.30 ns     3.21       0.72
r13-cts-3     tree pins to 0.15 ns, balance buffers ``sg13g2_buf_2``   2.97       0.68
r13-cts-4     group gates inside the tap's branch with a buffer        2.71       0.49
              each, tree pins to 0.12 ns; tap fanout 13 down to 6
r13-cts-5     levels 2 and 3 of each subtree evened                    2.74       0.51
r13-cts-6     leaves to 0.13 ns, second-level gates' subtrees to       2.72       0.50
              0.06 and 0.08 ns
============  =======================================================  =========  =====

In r13-cts-1 each resize dropped the estimate of the nets on the cell's
pins, so every buffer above the leaves was sized on a net without wires and
came out as ``sg13g2_buf_2``. Trials r13-cts-1 to r13-cts-3 gave each large
group its own branch at the tap, which would have driven 13 loads against
the fanout limit of 8, and the weak gate cell drove up to eight leaves, 0.4
ns a stage. In r13-cts-4 each gate drives one buffer beside it, and the
groups stay inside the tap's branch. Evening the upper levels in r13-cts-5
cut the spread of arrivals inside a lane from 0.17 to 0.12 ns.

At global route the worst setup slack was -0.475 ns with r13-cts-4 and
-0.370 ns with r13-cts-5 (release 1.2: -0.041 ns), on the lanes' multiplier
and the centroid's pen bits, with no overflow. The lanes' multiplier path
itself came out 0.34 ns longer than in release 1.2 on the new placement.

Trial r13-trial-1
-----------------

The r13-cts-5 tree went on through routing, the ECO and the hand-off views
(``make handoff``), and the sign-off ran on it. Extracted, the slow corner
read +0.052 ns before the ECO, and the ECO left +0.068 ns setup and +0.051
ns hold. The sign-off measured 33.01 mW (clock 7.35, sequential 14.97,
combinational 3.59, macro 7.10, leakage 0.05), DRC, LVS, equivalence, gate
simulation and mutants passed, and ``clk_dsp`` reached 2.56 ns with 0.54 ns
of skew at the slow corner. It failed on three things, each fixed before the
release run:

- The outline. The floorplan still sized the core from the utilization
  target, so the gated netlist shrank the die to 1,882.44 x 1,254.96 um. The
  outline goals, the pin order and the power feed points failed with it.
  The floorplan now takes the frozen outline and reports the utilization,
  52.0% at the start against 52.9% in release 1.2.
- Clock-pin slew at the typical corner: 164 ps on three flip-flops of the
  lane controller's set, whose leaf was sized to 0.16 ns on the placement
  estimate. Leaves are now sized to 0.13 ns.
- The own clock check stopped on the empty leaves kept for spare cells,
  whose nets have no wire to extract. It now passes over a net without
  loads.

The latest sinks were those of the second-level gates (the lane
controller's counters at 2.56 ns, the table data at 2.53 ns), one stage
longer than the ungated ones. Their subtrees are now sized to tighter slews
(r13-cts-6), which costs little power because they run only while the gate
is open.

Release run
-----------

Run ``release-1.3`` built the commit with these fixes, ``78017a1``. Its
sign-off, its figures on the routed layout against release 1.2, the clock
tree check and the gate report are in the run record Release 1.3.
