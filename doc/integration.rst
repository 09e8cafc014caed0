Integration notes
=================

Sonora-EMR is delivered as one hard block in IHP SG13G2, 39,111 cells
(1,340 of them spare cells in 67 clusters) and seven SRAMs, placed and routed
flat. Its signals use Metal1 to Metal5 and its supply grid Metal5 and
TopMetal1. TopMetal2 over the block belongs to the chip. The block sits
between the coil front end on its south edge, the MCU on its north edge and
the configuration ring, which enters on the west edge and leaves on the east
edge. Clocks, resets and test controls come in at the northwest corner,
next to the chip's clock generator and test controller.

The block comes in two speed grades from one layout: ``clk_dsp`` at 144 MHz
for the 3 MS/s panel and at 160 MHz for the 3.33 MS/s panel, with
``clk_afe`` at a third of it. Release 1.5 is that layout, built and closed
at 160 MHz and signed off under the limits of both grades, so a chip of
either grade takes the same GDS, abstract, netlist, timing models and pin
order, and only the constraints differ (``sonora_144_*.sdc`` and
``sonora_160_*.sdc``). Every mask is new. The outline, the pins, the pin
order and the abstract stay release 1.2's, so the chip places and routes the
block as before. ``make signoff`` compares the abstract with release 1.2's
(``doc/sonora_release12.lef``). On the workload the block draws 33.89 mW at
144 MHz (7.91 mW of it in the clock network) and 37.55 mW at 160 MHz
(8.76 mW), the sign-off's ``power_mw`` and ``clock_power_mw`` of run
``release-1.5``, against 33.71 mW and 7.75 mW for release 1.4 at 144 MHz.

The clock arrivals are new. A chip balanced to release 1.4's insertion
delays must check the balance of every clock again against the table in
Clock insertion delay. The mean ``clk_dsp`` arrival is within 0.02 ns of
release 1.4's at the slow corner and the latest sink 0.02 ns later, and the
``clk_afe`` arrivals start 0.11 ns earlier. The SRAMs are clocked early on
purpose.

Every figure in these notes comes from the release 1.5 build (run
``release-1.5`` in ``runs/``) unless another run is named. Timing figures
are those of the 160 MHz grade where the grade matters.

Placement
---------

The block is 1,899.45 by 1,266.30 um (a 3:2 rectangle, fixed at RTL freeze)
around a core of 1,879.20 by 1,243.62 um. It is placed unrotated and
unmirrored, since the pins of each edge face the neighbour on that side.

The block draws no TopMetal2, and its abstract has no obstruction on
TopMetal1 or TopMetal2. The chip may route TopMetal2 straps and signals over
it, and the kit's TopMetal2 spacing rules there are the chip's to meet. The
block's own check finds no TopMetal2 shape in its GDS.

Ports by edge
-------------

Pins on the north and south edges are on Metal2 and those on the west and
east edges on Metal3. The pin order (``doc/sonora_pins.txt``) gives each
port's direction, edge, layer, centre and the clock that times it in
functional and shift mode. It is written by ``make handoff`` from the
signed-off database, and the sign-off compares the committed copy with the
one just built. Port behaviour is in the interface document.

.. list-table::
   :header-rows: 1
   :widths: 14 44 8 8 26

   * - Edge
     - Ports
     - Dir
     - Bits
     - Clock
   * - North, west end
     - ``clk_dsp``, ``scan_clk``
     - in
     - 2
     - clocks
   * - North, west end
     - ``rst_dsp_n``
     - in
     - 1
     - asynchronous
   * - North, centre
     - ``rpt_data[63:0]``, ``rpt_valid``
     - out
     - 65
     - ``clk_dsp``
   * - North, centre
     - ``rpt_ready``
     - in
     - 1
     - ``clk_dsp``
   * - West, north end
     - ``tst_mode``
     - in
     - 1
     - static
   * - West, north end
     - ``scan_en``, ``scan_in[7:0]``
     - in
     - 9
     - ``scan_clk``
   * - West, north end
     - ``scan_out[7:0]``
     - out
     - 8
     - ``scan_clk``
   * - West, north end
     - ``tst_trig_dsp``, ``tst_trig_afe``
     - in
     - 2
     - asynchronous
   * - West, north part
     - ``clk_ring``, ``rst_ring_n``
     - in
     - 2
     - clock, asynchronous
   * - West, north part
     - ``cfg_in_data[7:0]``, ``cfg_in_frame``
     - in
     - 9
     - ``clk_ring``
   * - East, north part
     - ``cfg_out_data[7:0]``, ``cfg_out_frame``
     - out
     - 9
     - ``clk_ring``
   * - South, west 1,000 um
     - ``clk_afe``, ``rst_afe_n``
     - in
     - 2
     - clock, asynchronous
   * - South, west 1,000 um
     - ``afe_smp[119:0]``, ``afe_smp_valid``
     - in
     - 121
     - ``clk_afe``
   * - South, west 1,000 um
     - ``afe_drv_p``, ``afe_drv_n``, ``afe_drv_amp[7:0]``,
       ``afe_sel_grp[15:0]``, ``afe_sel_ref0[6:0]``, ``afe_sel_ref1[6:0]``,
       ``afe_gain[39:0]``
     - out
     - 80
     - ``clk_afe``

There are 312 signal pins in all, 69 on the north edge, 31 on the west, 9 on
the east and 203 on the south. Every port that switches has a buffer at its
pin, scan outputs and ``scan_clk`` included.

Clocks
------

=============  ===========  ===========  ======================  ==============================
Clock          144 MHz      160 MHz      Source                  Relation
=============  ===========  ===========  ======================  ==============================
``clk_dsp``    144 MHz      160 MHz      chip clock generator    main clock
``clk_afe``    48 MHz       53.33 MHz    coil front end          asynchronous to ``clk_dsp``
``clk_ring``   20 MHz       20 MHz       configuration ring      asynchronous
``scan_clk``   25 MHz       25 MHz       chip test controller    test only
=============  ===========  ===========  ======================  ==============================

The grade's constraints give the periods (6.944 and 20.833 ns, or 6.25 and
18.75 ns). ``clk_dsp`` and ``clk_afe`` come from one reference at a ratio of
three, but with unknown phase. The block treats them as asynchronous. All crossings
inside are synchronized (the sample FIFO and four-phase handshakes), and the
chip needs no phase relation between any two clocks. The ratio does matter for
throughput. The front end delivers a set every 16 ``clk_afe`` cycles and a lane
needs 42 ``clk_dsp`` cycles per set (specification, Lanes), so ``clk_dsp`` must
stay above 2.625 times ``clk_afe``. At the nominal ratio the lanes have 48
cycles, and the testbench's workload measures 48 cycles a set. Sets that do
not fit are discarded and counted, never corrupted.

``clk_dsp`` and ``clk_afe`` must keep running at full frequency in test mode,
during shift too, because the clock controllers and their synchronizers run on
them.

Clock insertion delay
---------------------

The chip balances its clocks to the MCU and ring registers against these
figures. They are the clock arrivals at every register and SRAM clock pin of
each tree, from the block's clock pin, measured by the block's clock tree
check on the final layout with extracted parasitics (capacitance scaled by
1.12 at the slow corner and 0.88 at the fast one, as the sign-off scales it).
The limits are 2.7 ns of insertion for ``clk_dsp`` and ``clk_afe``, and 0.6 ns
and 0.8 ns of skew, in functional and capture mode.

====================  ========  ========================  ========================  ========================
Tree                  Mode      Slow: min / mean / max    Typical                   Fast
====================  ========  ========================  ========================  ========================
``clk_dsp``           func      2.02 / 2.31 / 2.46        1.28 / 1.46 / 1.56        0.87 / 0.98 / 1.07
``clk_dsp``           capture   2.02 / 2.31 / 2.46        1.28 / 1.46 / 1.56        0.87 / 0.98 / 1.07
``clk_afe``           func      1.16 / 1.30 / 1.34        0.73 / 0.82 / 0.85        0.48 / 0.55 / 0.57
``clk_afe``           capture   1.16 / 1.30 / 1.34        0.73 / 0.82 / 0.85        0.48 / 0.55 / 0.57
``clk_ring``          func      1.26 / 1.28 / 1.32        0.82 / 0.84 / 0.86        0.56 / 0.59 / 0.60
``scan_clk``, dsp     shift     2.22 / 2.50 / 2.65        1.39 / 1.57 / 1.67        0.94 / 1.05 / 1.14
``scan_clk``, afe     shift     1.77 / 1.91 / 1.94        1.13 / 1.23 / 1.25        0.77 / 0.83 / 0.85
``scan_clk``, ring    shift     1.47 / 1.50 / 1.53        0.95 / 0.97 / 1.00        0.66 / 0.68 / 0.70
====================  ========  ========================  ========================  ========================

Times are in ns. The ring domain captures on ``scan_clk`` in capture mode,
with the arrivals of the shift row. The skew of ``clk_dsp`` is 0.44 ns at the
slow corner and that of ``clk_afe`` 0.17 ns (0.21 ns and 0.09 ns at the fast
corner). The earliest ``clk_dsp`` sinks are the SRAMs' clock pins, which the
tree clocks 0.12 to 0.29 ns before the registers' mean at the slow corner, so
that their read stages keep room at 160 MHz. The registers alone arrive from
2.15 to 2.46 ns at the slow corner.

Against release 1.4 (run ``release-1.4``), the tree is built by the same
scripts on the new placement. The registers' spread grew from 0.30 to
0.31 ns at the slow corner, and the ``clk_afe`` spread from 0.06 to 0.17 ns,
within its 0.8 ns limit.

Each controller's own flip-flops sit on a buffer right at the clock pin,
ahead of the tree. The Liberty models therefore give a minimum clock tree
path of 0.19 to 0.20 ns for ``clk_dsp`` and ``clk_afe`` at the slow corner
(0.08 ns at the fast one), which belongs to those flip-flops and not to any
port path. The models' maximum clock tree paths (``clk_dsp`` 2.34 ns,
``clk_afe`` 1.27 ns and ``clk_ring`` 1.25 ns at the slow corner) are the
timer's clock latency without the 5% derate that the table above includes.

Port timing
-----------

These budgets are the specification's limits, and the sign-off meets them at
every corner. Each gives the time taken outside the block, with a minimum of
0 ns everywhere.

==================  ============  =====  ======  =================================
Ports               Clock         In     Out     Counted from
==================  ============  =====  ======  =================================
``afe_*``           ``clk_afe``   9.4    8.3     the ``clk_afe`` pin
``rpt_*``           ``clk_dsp``   3.1    3.1     mean register clock arrival
``cfg_*``           ``clk_ring``  25.0   25.0    mean register clock arrival
All, in shift       ``scan_clk``  16.0   16.0    mean register clock arrival
==================  ============  =====  ======  =================================

Delays are in ns. Inputs are assumed to be driven by an ``sg13g2_buf_4`` and
outputs to see 25 fF.

For the coil front end this means that inputs launched by a ``clk_afe`` edge
may change once that edge reaches the block's pin and must settle within
9.4 ns after it. The outputs are valid from 8.3 ns before the next edge until
that edge. The front end's interface is source-synchronous and needs no
knowledge of the block's clock tree.

The MCU, ring and scan budgets count from the mean register clock arrival in
the table above, for example 2.30 ns after the ``clk_dsp`` pin at the slow
corner for ``rpt_*`` (2.15 ns in release 1.3). The chip's clock to the MCU's
registers must be balanced to that arrival.

Resets
------

All three resets are active low, asserted asynchronously and released through a
two-stage synchronizer in the domain's clock. Neither edge needs any timing
relation to a clock. Any reset may be used alone, and they may be released
in any order.

==============  ==============  =========  ======================================================
Reset           Minimum low     Nominal    After release
==============  ==============  =========  ======================================================
``rst_dsp_n``   4 ``clk_dsp``   27.8 ns    Memories are cleared for 256 cycles (1.8 us) before
                                           the first set is taken. The scan in progress is
                                           reported invalid. Baselines stay invalid until a
                                           calibration scan at each drive frequency.
``rst_afe_n``   4 ``clk_afe``   83.3 ns    The ring resends the settings by itself, and a new
                                           scan starts from group 0 once they arrive.
``rst_ring_n``  4 ``clk_ring``  200 ns     Registers are back at their reset values and are
                                           sent to the sequencer. Scanning stops after the
                                           current scan until the MCU programs the block
                                           again.
==============  ==============  =========  ======================================================

The clocks must run while a reset is low and after it is released. A reset of
either fast domain clears the sample FIFO on both sides by a handshake, and it
needs both ``clk_dsp`` and ``clk_afe`` to complete. While a domain is in reset
its ports take no transfer: ``afe_smp_valid`` is ignored,
``rpt_valid`` is low and ring frames are neither taken nor forwarded. No
order of release is needed. After all three are released, the block is
ready once the memory clear of ``rst_dsp_n`` has ended (256 ``clk_dsp``
cycles) and the ring has sent the settings to the sequencer, and the MCU then
starts scanning through the ring.

In test mode (``tst_mode`` at 1) every domain's reset comes from
``rst_dsp_n``, and ``rst_afe_n`` and ``rst_ring_n`` are ignored.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``. The SRAMs' array supply is
joined to ``VDD`` inside. Both nets come out as 42 TopMetal1 straps running
north-south, 5 um wide, alternating ``VDD`` and ``VSS`` at 45 um, so each net
has a strap every 90 um. The chip's TopMetal2 must connect to them.

The block's IR drop analysis feeds each net at 77 points, where the chip's
TopMetal2 crosses the TopMetal1 straps every 180 um in both directions
(``VDD`` at x = 77.58 + 180k um, ``VSS`` at x = 32.58 + 180k um, both at
y = 90 + 180j um). With fewer connections the figures below no longer hold.

=========================  ========================  =======================
Figure                     Value                     Limit
=========================  ========================  =======================
Power, 144 MHz workload    33.9 mW (7.9 mW clock)    none
Power, 160 MHz workload    37.6 mW (8.8 mW clock)    none
Static IR drop, per rail   0.10% (1.08 mV)           3% (32.4 mV at 1.08 V)
=========================  ========================  =======================

The figures are at the slow corner, from the sign-offs of ``release-1.5``
(release 1.4: 33.7 mW, 7.8 mW clock, 0.08% drop). The drop is the 160 MHz
grade's, the larger. The drops of the block and the chip add, so the chip's
TopMetal2, bumps and pads may take the remaining 2.90% of the 3% (31.3 mV).

Test
----

``tst_mode`` is static. It is 0 in functional use and 1 for the whole of a
chip test. It may change only with ``scan_clk`` stopped low, ``scan_en`` at 0
and all three resets low, as Clock controller programming gives it (section
Entering and leaving test mode). The block therefore leaves a test from its
reset state and not with whatever the last pattern left.

=====================================  ======  ==============================================
Pins                                   Dir     Use
=====================================  ======  ==============================================
``tst_mode``                           in      test mode, static
``scan_clk``                           in      shift clock, 25 MHz, and the ring domain's
                                               capture clock
``scan_en``                            in      1 to shift, 0 to capture
``scan_in[7:0]``, ``scan_out[7:0]``    in/out  ends of chains 0 to 7
``tst_trig_dsp``, ``tst_trig_afe``     in      start of an at-speed capture in that domain
=====================================  ======  ==============================================

The scan ports, ``scan_en`` and the two triggers come from the chip's test
controller. There are eight chains with 6,207 flip-flops (release 1.3 had
6,136), each chain within one clock domain: chains 0 to 3 (757 flip-flops
each) hold the lanes, 4 (756) and 5 (757) the rest of the dsp domain, 6
(1,263) the afe domain and 7 (403) the ring domain. The longest chain, and so
the shift length, is unchanged. The chains were stitched again on the new
layout, so the order of every chain is new. Both controllers' count
flip-flops have moved, the dsp one from position 725 to 734 of chain 4 and
the afe one from 112 to 114 of chain 6 (Clock controller programming). The
chain list among the hand-off views gives each chain in shift order. The controllers' own flip-flops are the only ones
outside the chains. How to shift and how to run an at-speed capture is
described in Clock controller programming.

Hand-off views
--------------

``make handoff`` builds every view from the signed-off database (the ECO's
output) into ``build/flow/handoff``. It runs one OpenROAD session a step:
extraction, one session for each mode and corner's timing models, one for
each mode's constraints, the abstract and the pin order. ``make signoff``
runs it after the flow and before the sign-off. These are the only abstract,
pin order and timing models in the build. The flow's ``views`` stage ahead of
the ECO writes nothing but the SPEF that the ECO's first round reads.

.. list-table::
   :header-rows: 1
   :widths: 16 50 34

   * - View
     - Content
     - File
   * - GDS
     - full layout, with no TopMetal2
     - ``sonora.gds``
   * - LEF abstract
     - outline, signal pins as placed, ``VDD`` and ``VSS`` on TopMetal1,
       obstructions on Metal1 to Metal5
     - ``sonora.lef``
   * - Liberty, late
     - timing model of functional mode at the slow, typical and fast
       corners, and of shift mode at the slow and fast corners
     - ``sonora_slow.lib``, ``_typ``, ``_fast``, ``sonora_shift_slow.lib``,
       ``sonora_shift_fast.lib``
   * - Liberty, early
     - the same five models with the early output arrivals
     - ``sonora_slow_early.lib``, ``sonora_shift_slow_early.lib`` and so on
   * - Netlist
     - Verilog gate netlist, scan chains included, no fill cells
     - ``sonora.v``
   * - SPEF
     - parasitics of the final layout, one file a corner
     - ``sonora_slow.spef``, ``_typ``, ``_fast``
   * - SDC
     - constraints of ``func``, ``shift`` and ``capture`` for each speed
       grade, as the layout resolves them at the slow corner
     - ``sonora_160_func.sdc``, ``sonora_144_func.sdc``, ``_shift``,
       ``_capture``
   * - Pin order
     - port, direction, edge, layer, position and clock
     - ``sonora_pins.txt``
   * - Scan chains
     - each chain's flip-flops in shift order
     - ``sonora_scan_chains.txt``

The SPEF is extracted with the kit's nominal rules (``IHP_rcx_patterns.rules``)
and each corner's file scales its capacitance as the sign-off does, by 1.12 at
the slow corner, 1.0 at the typical one and 0.88 at the fast one. The kit has
no rules of its own for the other corners, so the corner files and every
timing figure that rests on them are estimates.

Timing models
-------------

Each model is the cell ``sonora`` with every port and its capacitance, the
setup and hold of each input against its clock, the delay and slew of each
output from its clock, and the minimum and maximum clock tree path of each
clock pin. The shift models also carry the path from ``scan_en`` to
``scan_out[7:0]``, because the chain outputs are gated by ``scan_en`` and
stay low outside shift. The output tables are indexed by the chip's load at
the pin. Each model was written in its own session from that corner's cell
and SRAM libraries and SPEF, with the mode's constraints, no input driver
(``set_drive 0``), no output load and no port delays, so that none of them is
counted into the arcs. Paths through an SRAM rest on the kit's models of the
macro (the fast corner's SRAM view is characterised at -55 C, the cells at
-40 C), so their arcs are estimates too.

The late models come from OpenSTA's ``write_timing_model``. It finds both the
early and the late arrival at every output, but writes the table of a
clock-to-output or input-to-output arc from the late one only, since its
analysis side is fixed to the maximum in the source (``MakeTimingModel``).
Setup, hold and the clock tree paths come out for both sides. The early
models are therefore written by our own script, ``scripts/early_model.tcl``,
in the same session. It copies the late model and moves each delay table by
the earliest minus the latest arrival of that arc in the layout, so that the
table meets the min path at the layout's load and keeps the driver's load
slope. Slews, checks and clock tree paths are copied unchanged, and the first
line of the file says that it is generated.

Neither model holds a derate. Without it, the early and late arrivals at an
output differ very little, because every output has one register and a port
buffer behind it. This is the gap that the late model alone would leave in a
chip's hold check, as the hand-off step of ``release-1.5`` printed it:

==========  ===============  ====================================
Models      Late - early     Worst arc
==========  ===============  ====================================
func slow   8.1 ps           ``cfg_out_frame`` from ``clk_ring``
func typ    3.4 ps           ``cfg_out_data[3]`` from ``clk_ring``
func fast   1.1 ps           ``cfg_out_data[1]`` from ``clk_ring``
shift slow  8.3 ps           ``cfg_out_frame`` from ``scan_clk``
shift fast  1.2 ps           ``scan_out[7]`` from ``scan_clk``
==========  ===============  ====================================

The block's real early and late spread is the 5% derate on cells and nets
that its sign-off applies. The chip must apply its own early and late
derates to the block's arcs as to any cell, and it then sees the block's own
early and late arrivals. A chip that does not derate the block reads hold
against these outputs optimistic by 5% of the arc, which is 38 to 66 ps at
the fast corner in functional mode and 50 to 83 ps in shift mode (fast
models of ``release-1.3`` at 25 fF), and no model covers that.

In OpenSTA the two models of a corner are read as its maximum and minimum
library, for example ``read_liberty -corner fast -max sonora_fast.lib`` and
``read_liberty -corner fast -min sonora_fast_early.lib``. In run ``models-1``
a small netlist around the block took the early model's arc in min analysis
and the late one in max analysis.

Checks of the views
-------------------

Two checks of our own hold the views to the layout. ``make check-lef``
compares the abstract with the database and the GDS: outline, every signal
pin's layer, rectangle and direction, the supply straps on TopMetal1, and
obstructions on Metal1 to Metal5 only. ``make check-liberty`` times the block
itself in each mode and corner that has a model, one session each, and
compares both models with it: every port and its capacitance, the clock tree
paths, the setup and hold of each input against each clock, and the delay
and slew tables of every output arc at the layout's load. The late model is
held to the latest arrival and slew at the port, the early model to the
earliest. The tolerances are 2 ps for delays and checks, 5% or 0.1 fF for
capacitance, and 10% or 10 ps for slews, because the model gives the
driver's slew and the layout the slew at the port after the wire. 2 ps is
above the check's worst interpolation error (1.3 ps) and well below the
widest gap between the early and the late models (8.3 ps, shift slow). The check
prints a PASS or FAIL line for each model and a table of the item of each
kind that comes nearest its tolerance.

All ten models pass (run ``release-1.5``). Setup, hold and the clock tree
paths agree to within one unit of the models' fifth decimal (0.01 ps), and
the rest comes nearest as follows (model minus layout):

==========  ===================  =================  ============  ===========
Models      Clock to output      Input to output    Output slew   Capacitance
            (late / early)       (late / early)
==========  ===================  =================  ============  ===========
func slow   -1.2 / -1.2 ps       none               +5.1 ps       +0.08 fF
func typ    -1.3 / -1.3 ps       none               +3.3 ps       +0.09 fF
func fast   -1.3 / -1.3 ps       none               +2.1 ps       +0.07 fF
shift slow  -1.2 / -1.2 ps       -0.4 / -0.4 ps     +5.1 ps       +0.08 fF
shift fast  -1.3 / -1.3 ps       -0.4 / -0.4 ps     +2.2 ps       +0.07 fF
==========  ===================  =================  ============  ===========

Both checks were seen to fail on a planted fault (run record Own checks on planted faults).
``make check-liberty-fault`` checks the slow model at the fast corner, and a
fast early model with the 5% early derate counted in, which the chip would
derate a second time. On the ``release-1.3`` layout they failed with 1,459
and 308 of 1,783 items outside the tolerances.
At the slow corner, the late model handed over as the early one and the
early one as the late one both fail, each with 18 of 1,783 items outside
the tolerance (the ``clk_ring`` outputs, whose early tables lie 6.3 to
6.4 ps below the late ones). Release 1.2's ten models passed the same check
on its changed layout (run ``release-1.2``).

What was not checked
--------------------

- Capture mode has no timing model, and shift mode none at the typical
  corner. Capture timing at the chip comes from the block's SDC view and
  must be closed with the block's netlist and SPEF.
- The models hold no derate, so they are right only for a chip that derates
  the block's arcs as its own cells (Timing models).
- At the fast corner the early and the late models lie at most 1.5 ps
  apart, within the check's 2 ps, so there the check can't tell them apart.
- No flat timing of the block inside a chip was run. The chip's own timing
  of the block rests on the Liberty models.
- The extraction rules are nominal. Capacitance is scaled per corner, and
  resistance is not.
- Dynamic IR drop and electromigration of the signal wires were not analysed.
  The static drop above uses the workload's average power.
- The kit's LVS was run by the sign-off on the block alone. The chip's LVS
  with the block's abstract has not been run.
