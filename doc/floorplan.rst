Floorplan and clocking
======================

Sonora-EMR is implemented as one flat level, and the floorplan follows the
data. Samples enter at the south edge, cross to ``clk_dsp`` in the FIFO at the
centre, go out to the four lanes at the west and east and come back, and then
travel north through the correlator and the centroid to the MCU pins. The
clock and test pins sit at the northwest corner, where the chip's clock
generator and test controller are.

The sizes and delays below were derived before the first layout, from the
kit's LEF and Liberty views and the planned cell count, and all of them are
estimates. Where a run has measured one, the figure is given beside it with
the run's name.

Outline
-------

The outline is a 3:2 rectangle with its long sides north and south. We size it
from the planned 31,000 cells and the seven SRAMs at a starting utilization of
53%.

============================================  ======================  ==========
Item                                          Area (um2) or size      Source
============================================  ======================  ==========
Standard cells, 31,000 with 5,000 scan flops  580,000                 estimate
Four two-port 256x32 banks                    385,067                 kit LEF
Two single-port 256x32 (BASE, AMP)            98,977                  kit LEF
One single-port 256x64 (NOISE)                93,181                  kit LEF
Total                                         1,157,224
Core at 53%                                   2,183,442
Core, 318 rows                                1,816.8 x 1,202.0 um
Outline at 3:2                                1,837.1 x 1,224.7 um
============================================  ======================  ==========

The core keeps a margin of 10 um on every side, rounded up to the site width
(10.08 um) and the row height (11.34 um). Since the outline, not the core, is
3:2, the core comes out slightly wider than 3:2. Utilization is counted as
standard cells (without fill, tap and decap cells, with the scan flops' extra
area) plus SRAM area, over the core area. Half of the counted area is SRAM, and
the logic is placed at only about 36% density in the 1,607,000 um2 outside the
macros. The floorplan script repeats this sizing from the synthesized netlist,
and the outline is fixed at RTL freeze.

Macros
------

.. list-table::
   :header-rows: 1
   :widths: 20 30 15 35

   * - Instance
     - Macro
     - Size (um)
     - Place
   * - ``u_lane[0..3].u_bank``
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 702.83 x 136.97
     - middle row, flush with the west (lanes 0 and 1) or east (lanes 2
       and 3) core edge
   * - ``u_corr.u_base``
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - 416.64 x 118.78
     - north row, flush with the north edge
   * - ``u_cent.u_amp``
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - 416.64 x 118.78
     - north row, flush with the north edge
   * - ``u_noise.u_table``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 784.48 x 118.78
     - south-east corner

All signal pins of these macros lie on Metal2 along one long edge (the south
edge in R0). The data pins spread over the whole length, with bits 15:0 in the
west half and bits 31:16 in the east half of a 256x32 macro, and the address,
enables and clocks sit in the middle. Each macro is turned so that its pins face
the logic that uses them: BASE and AMP in R0 with their pins down, and NOISE in
MX with its pins up. In each lane pair the bank of the even lane (0 or 2) is at
the north side in R0 and that of the odd lane at the south side in MX, so both
face the two lanes' logic between them. The logic of a lane's channel ``2l`` then lies along the west half of its
bank and that of channel ``2l+1`` along the east half.

The macros block Metal1 to Metal4 and carry their supplies as Metal4 bars
across their height: ``VSS!`` over the whole height, and ``VDD!`` near the
pin edge with ``VDDARRAY!`` beyond it. Every macro keeps a 10 um halo free of
standard cells.

Read access at the slow corner:

======================================  ===============================  =======================
Macro                                   Datasheet, wc_1d08V_125C, rise   Liberty, slow_1p08V_125C
======================================  ===============================  =======================
``RM_IHPSG13_2P_256x32_c2_bm_bist``     5.32 ns                          5.33 ns
``RM_IHPSG13_1P_256x32_c2_bm_bist``     5.19 ns                          5.20 ns
``RM_IHPSG13_1P_256x64_c2_bm_bist``     5.22 ns                          5.23 ns
======================================  ===============================  =======================

The Liberty figures are the rising clock-to-``DOUT`` delay in each macro's
slow-corner Liberty at 0.192 ns clock transition and 5.1 fF load, which is a
flip-flop's input and a short wire. We use these in the budgets below.

Regions
-------

=================  ==============================================================================
Region             Contents
=================  ==============================================================================
North row          BASE and AMP flush with the north edge, pins down, either side of a gap that
                   lines up with the centre column. ``rpt_if`` in the gap, under the ``rpt_``
                   pins. Correlator and centroid logic below.
Northwest corner   Clock, reset, test and scan pins. ``occ_dsp``, the dsp reset synchronizer and
                   the root of the ``clk_dsp`` trunk.
Middle row         Lanes 0 and 1 at the west, 2 and 3 at the east, each lane fenced between its
                   bank and the middle of its pair. ``ref_hist``, ``lane_ctl`` and the FIFO read
                   side in the centre column.
South row          AFE pins along the west 1,000 um with ``occ_afe``, ``afe_rx`` and ``exc_seq``
                   above them. NOISE at the south-east corner with ``noise_est`` above it.
West, east         ``ring_if`` at the north part of the west edge, above the west lane pair. The
                   ring's output register behind the ``cfg_out_`` pins on the east edge.
=================  ==============================================================================

The middle row is the tight direction. Across the core it holds, from west to
east:

=====================================  ==========
Item                                   Width (um)
=====================================  ==========
West banks, flush with the core edge   702.83
Clear at their inner end               40
Centre column, at least                320
Clear at the east banks' inner end     40
East banks, flush with the core edge   702.83
Total                                  1,805.66
Left of the 1,816.8 um core            11.1
=====================================  ==========

What is left goes to the centre column, which is then 331 um wide. Since the
banks are flush with the core edges they need no keep-out at their outer ends,
and the whole margin goes to the inner ends. The 40 um there leave room for the
lane logic's routes to turn into the column. The floorplan script stops if the
core is too narrow for this row.

Vertically there is more room. The macros take 2 x 118.78 um (north and south
rows) and 2 x 136.97 um (one pair of banks), which leaves 690 um of the
1,202 um height for the logic of the north row, the lanes and the south row.
The pair is centred in the core height. The gap between its two banks holds
both lanes' logic at 60% density across the bank's width, plus a 10 um channel
between the two lanes and the halos. The bands left above and below it hold
the north and south logic, and the script stops if either is empty.

In the south row, NOISE takes 784.48 um of the south edge, and the 1,032 um to
its west carry the AFE pins. In the north row the gap between BASE and AMP
matches the centre column, and the 326 um left at each end hold the northwest
corner at the west and the ring's output register at the east.

Pins
----

=====  ===================  ===========================================================  =====
Edge   Position             Ports                                                        Count
=====  ===================  ===========================================================  =====
North  west end             ``clk_dsp``, ``scan_clk``, ``rst_dsp_n``                     3
North  centre               ``rpt_data[63:0]``, ``rpt_valid``, ``rpt_ready``             66
West   north end            ``tst_mode``, ``scan_en``, ``tst_trig_dsp``,                 20
                            ``tst_trig_afe``, ``scan_in[7:0]``, ``scan_out[7:0]``
West   north part, below    ``clk_ring``, ``rst_ring_n``, ``cfg_in_data[7:0]``,          11
       the test pins        ``cfg_in_frame``
East   north part           ``cfg_out_data[7:0]``, ``cfg_out_frame``                     9
South  west 1,000 um        ``clk_afe``, ``rst_afe_n``, ``afe_smp[119:0]``,              203
                            ``afe_smp_valid``, ``afe_drv_*``, ``afe_sel_*``,
                            ``afe_gain[39:0]``
=====  ===================  ===========================================================  =====

Pins on the north and south edges are on Metal2, those on the west and east
edges on Metal3, each on its routing track. A group is spread evenly over its
stretch of edge, in a fixed order and by bit within a bus:

- The clock pins lie within 40 um of the core's west end.
- The ``rpt_`` pins span the gap between BASE and AMP.
- The test pins start 10 um below the core's top at a pitch of 4.2 um (ten
  Metal3 tracks), and the ring input pins follow 20 um lower. The ring output
  pins on the east edge start at the height of the ring inputs.
- The 203 south pins spread over the west 1,000 um at 4.9 um, with
  ``clk_afe`` after the sample inputs, about 600 um from the west end.

The ring pins are on the north part of the west and east edges because the
lane banks fill both edges lower down.

Routing
-------

Signals use Metal1 to Metal5. TopMetal1 carries only the supply grid, and
TopMetal2 belongs to the chip. Metal2 and Metal4 run north-south, Metal3 and
Metal5 east-west. Since the banks block Metal1 to Metal4, only Metal5 crosses
them, and the north-south routes of the middle row all run in the centre column
or its 40 um clear strips.

We expect about 300 signals through the south end of the column (the FIFO's
write side and the cleaned samples with their tags on their way to the noise
estimator) and about 150 through its north end (cleaned samples and tags to the
correlator, and the table port). The column alone has about 690 tracks on each
of Metal2 and Metal4, and the worst cut uses roughly a quarter of them.

Clocks
------

================  =========  ================================  ================  =========  =====
Clock             Period     Enters                            Insertion limit   Estimate   Skew
================  =========  ================================  ================  =========  =====
``clk_dsp``       6.944 ns   north edge, west end              2.7 ns            2.0-2.5    0.6
``clk_afe``       20.833 ns  south edge, among the AFE pins    2.7 ns            1.6-1.8    0.8
``clk_ring``      50 ns      west edge, north part             none              n/a        none
``scan_clk``      40 ns      north edge, west end              none              n/a        none
================  =========  ================================  ================  =========  =====

Insertion delay and skew are in ns, counted from the clock pin with the
controller included, over every register and SRAM clock pin below the
controller. The controllers' own flip-flops are left out (see the
specification, section Clock controllers).

Both fast clocks pass through their controller (``occ``) right at the pin,
ahead of any buffer: the pulse gate (``sg13g2_lgcp_1``, held open while
``tst_mode`` is 0) and ``u_switch`` (``sg13g2_or2_2``). Functional and capture
clocks take these same two cells, so the tree, the insertion delay and the
skew are the same in both modes. The controller's own flip-flops hang on one
``sg13g2_buf_4`` beside the pin, which adds only its input to the pin's load.

The ``clk_dsp`` trunk runs from the northwest corner to a tap at the centre of
the core. We place it by hand on Metal4 and Metal5 at double width and double
spacing: four ``sg13g2_buf_16`` repeaters about 510 um apart over 1,531 um,
south to the logic band under the north row, east along it and down the
centre column.

Below the tap we build the tree ourselves (``flow/cts.tcl``), so that every
sink sees alike stages whether it is gated or not:

==========  ==============================================  ===========================================
Stage       Cell                                            Place
==========  ==============================================  ===========================================
Drive       one buffer for each branch                      beside the tap
Gate        ``sg13g2_slgcp_1`` of a lane or the noise       centre of the branch
            estimator, a buffer for the ungated branch
Root        buffer                                          beside the gate
Level 3     buffer, at most 8 a root                        centre of its level-2 buffers
Level 2     buffer, at most 8 each                          centre of its leaf buffers, within 400 um
Leaf        buffer, at most 8 sinks each                    centre of its sinks, within 100 um
==========  ==============================================  ===========================================

There are six branches: the four lanes and the noise estimator below their
clock gates, and the tap's own branch for everything else. From release 1.3
the tap's own branch also holds the sixteen register groups' gates (see the
specification, section RTL freeze, and Clock gating below). SRAM clock pins
are sinks like any flip-flop and are clustered at their pin. Clusters are
runs of sinks along a Hilbert curve over the die, cut at eight or where the
next sink would stretch the cluster past its span. The fanout limit of 8 then
holds everywhere, the tap included, and wires at each level are alike.

Every buffer below the tap is the smallest of ``sg13g2_buf_2``, ``_4``, ``_8``
and ``_16`` that keeps the slew at the pins it drives within a target at the
slow corner on the placement's wire estimate: 0.13 ns at register and SRAM
clock pins, whose limit is 150 ps at the typical corner (about 0.22 ns at the
slow corner), and 0.12 ns at the tree's own pins, whose limit is 0.4 ns. The
second target is far inside its limit because it sets the insertion delay:
at 0.3 ns the tree reached 3.21 ns at placement, against 2.7 ns allowed (trial ``r13-cts-2`` in the run record Release 1.3 steps).
Leaves are sized first, so that each level above sees its loads' final
inputs, and a second pass takes up the slower input slews. The level-2 and
level-3 buffers of each subtree then all take the largest size that any of
them needs, so that neighbouring leaves differ only by their loads. This
halved the spread of arrivals within a lane at placement. Release 1.2 used
``sg13g2_buf_16`` at every level but the leaf, and ``sg13g2_buf_8`` leaves.

A branch whose mean arrival at placement is early by a whole buffer or more
gets that many ``sg13g2_buf_2`` ahead of its drive buffer (``sg13g2_buf_8``
in release 1.2, which burned more power for the same delay). The other clocks
are built by the tree builder below ``u_occ_afe`` and ``ring_clk_mux``.

Clock gating
~~~~~~~~~~~~

A register group that loads on few edges gets the project's ``clock_gate``
in place of its hold multiplexer. We derive the limits from the cells'
power on the workload (release 1.2's sign-off, slow corner):

==============================================================  =========
Item                                                            Power
==============================================================  =========
``clk_dsp`` flip-flop, clocked at every edge                    4.5 uW
Flip-flop behind a gate open on a fraction f of the edges       0.4 + 3.8 f uW
Its share of a ``sg13g2_buf_8`` leaf (14 uW for 8 sinks)        1.75 uW
Hold multiplexer (``sg13g2_mux2_1``), data rarely changing      0.07 uW
Gate, closed (its latch still sees every edge)                  2.0 uW
Gate, each open edge, with the buffer beside it                 1.5 + 6 f uW
==============================================================  =========

A group of W flip-flops saves about 5.5 W (1 - f) uW and costs about
2 + 7.5 f uW. Power alone would gate any group of two or more flip-flops
below f = 0.5, and a group of 16 below f = 0.9. Two other costs set the
line lower. Each gate and its buffer take a place in the tree: beside the
branch root there is room for seven large groups within the fanout of 8, and
every small group takes a level-3 buffer's input, with a stage more. And the
gate's enable must meet its setup at the gate's own clock, which arrives
0.5 to 1 ns before the registers'. We gate groups of at least 16 bits that
load on at most a quarter of the edges, whose enable is a register or a few
gates behind one, and not from a port. Sixteen groups qualify, with 1,334
flip-flops, and they load on 0.0001 to 0.164 of the edges. The report
interface's registers load on ``rpt_ready``, a port budgeted at 3.1 ns, and
keep their multiplexers.

A gate drives one buffer beside it, since ``sg13g2_slgcp_1`` is weak, and
that buffer drives the group's own leaves, so that a leaf never serves two
gates. A group with up to eight leaves has its gate and buffer where a
level-2 buffer would stand, on a level-3 buffer of the tap's branch. A larger
group (the correlator's bank and queue, the set for the lanes, the reference
histories and the peak search) has them where the root and a level-3 buffer
would stand, on the branch's gate buffer, with level-2 buffers of its own
below. The first kind sees one stage more than an ungated sink, which costs
0.1 to 0.3 ns of skew, and the second the same stages.

The table gives each gate on the release 1.3 layout (run ``release-1.3``):
its flip-flops, the fraction of the workload's edges on which its group
loads (register load report), the power that its flip-flops and their
share of a leaf drew clocked at every edge (6.2 uW a flip-flop, release
1.2's figures), the power that the gate, its subtree and its flip-flops draw
now (power report of the sign-off), and the setup slack of its enable at its
own clock arrival in functional mode at the slow corner (gate report), on
release 1.3's layout at 144 MHz and on release 1.5's at 160 MHz (run
``release-1.5``, where the divider's group has 50 flip-flops). In capture
mode every enable has over 4 ns at 144 MHz. On release 1.4's layout at
160 MHz the lanes' gates had +2.51 ns or more and the noise estimator's
gate +0.52 ns, from the lane controller's ``clear_active`` (the sign-off's
parasitics, endpoint class report). On release 1.5's layout the lanes' and
the noise estimator's gates were not measured apart, and the endpoint class
report finds no failing setup endpoint, gate enables included.

======================================  =====  =======  ========  ========  ======  ========
Gate                                    Flops  Enabled  1.2 (mW)  1.3 (mW)  Slack   1.5, 160
======================================  =====  =======  ========  ========  ======  ========
``u_corr.u_iq.g_bank.u_bank_gate``      452    0.164    2.802     0.756     +1.41   +1.14
``u_corr.u_iq.g_queue.u_queue_gate``    105    0.092    0.651     0.100     +1.78   +1.65
``u_corr.u_held_gate``                  16     0.082    0.099     0.020     +1.70   +1.21
``u_corr.u_wdata_gate``                 32     0.010    0.198     0.016     +1.81   +1.25
``u_corr.u_measured_gate``              32     0.010    0.198     0.007     +1.93   +1.78
``u_corr.u_magnitude_gate``             32     0.010    0.198     0.006     +2.08   +2.01
``u_corr.u_amplitude_gate``             23     0.010    0.143     0.005     +2.32   +1.80
``u_lctl.u_set_gate``                   133    0.021    0.825     0.048     +1.46   +1.58
``u_lctl.u_count_gate``                 48     0.021    0.298     0.010     +2.32   +1.93
``u_refs.u_history_gate``               192    0.021    1.190     0.040     +1.47   +1.13
``u_cent.u_wdata_gate``                 17     0.009    0.105     0.003     +2.56   +2.23
``u_cent.u_search_gate``                75     0.010    0.465     0.007     +1.99   +1.62
``u_cent.u_axis_gate``                  34     0.0002   0.211     0.002     +1.95   +2.09
``u_cent.u_position_gate``              30     0.0001   0.186     0.002     +2.35   +2.05
``u_cent.u_divider.u_divide_gate``      49     0.0014   0.304     0.003     +2.11   +1.87
``u_tbl.u_data_gate``                   64     0.0000   0.397     0.003     +4.22   +3.94
All sixteen                             1334            8.27      1.03
======================================  =====  =======  ========  ========  ======  ========

Together the sixteen groups drop from about 8.3 to 1.0 mW. The rest of the
saving of step 1 is in the leaves and level-2 buffers that now sit behind a
closed gate.

Each gate's test enable is ``scan_en``, so every chained flip-flop shifts,
and capture pulses pass through a gate as through the lanes' gates. A gate
whose registers have a reset is also open while that reset is asserted. The gate report
(``scripts/gate_report.tcl``, ``make check-gates``) gives each gate's enable
slack at its own clock arrival at the slow corner in functional and capture
mode, and hold at the fast corner in every mode on the links between a
group's flip-flops and all others, scan links included.

As built and routed in release 1.3 (run ``release-1.3``, extracted,
capacitance scaled as the sign-off scales it), every register and SRAM clock
pin of ``clk_dsp`` sees its edge 2.00 to 2.43 ns after the pin at the slow
corner, mean 2.15 ns, in functional and capture mode alike, so insertion is
2.43 ns and skew 0.44 ns (release 1.2: 2.16 and 0.22 ns). At the fast corner
they are 1.08 and 0.23 ns. The skew comes mostly from the second-level gates,
whose sinks see one stage more (the lane controller's counters and the table
data, up to 2.43 ns), and the earliest ungated leaves of the correlator and the noise estimator (2.00 ns).
The integration notes give every tree in each mode and corner.

The bank clocks are not early by design. The SRAM read path keeps the margin
of the Budgets table below, since a bank and its read registers share their
upper levels.

``clk_afe`` serves the south row and the FIFO's write side, all within about
1.3 mm of its pin. Its estimate is the controller's 0.34 ns, three trunk
stages and the local tree. Its input registers
sit at the pins, and their clock latency matters for hold (see Budgets).

``clk_ring`` passes ``ring_clk_mux`` at the pin. Its tree spans the core
width, because the output register sits at the east edge, but with a 50 ns
period it has no insertion limit. In test mode the mux selects ``scan_clk``,
which also reaches both controllers' scan gates, including ``occ_afe`` on the
south edge.

Clock transition limit
~~~~~~~~~~~~~~~~~~~~~~

Every pin of every clock path is held to a transition of 0.4 ns, in all three
modes and at every corner. This covers the clock ports, the controllers'
gates and switches, the ring mux, the clock gates, the input and output of
every tree buffer and the clock pin of every flip-flop and SRAM. The
constraints set it with ``set_max_transition -clock_path`` on all clocks.

A slow clock edge costs time at the sinks. These are the slow-corner Liberty
figures (``slow_1p08V_125C``) at three clock transitions, in ns:

=====================================================  =======  =======  ============
Figure, slow corner                                    0.2 ns   0.4 ns   0.6 ns
=====================================================  =======  =======  ============
``sg13g2_sdfrbpq_1`` clock to Q, 23 fF                 0.476    0.537    0.584
``sg13g2_sdfrbpq_1`` setup, data at 0.1 ns             0.311    0.273    0.245
``sg13g2_sdfrbpq_1`` minimum pulse width               0.44     0.70     0.99
``sg13g2_slgcp_1`` clock to ``GCLK``, 50 fF            0.411    0.468    0.513
Two-port bank clock to ``DOUT``, 5.1 fF                5.333    5.389    beyond model
Left of the two-port read stage (Budgets)              0.13     0.07     below 0.02
=====================================================  =======  =======  ============

The SRAMs' Liberty limits their clock pins to 0.5952 ns, where its tables
end, so the last read-stage figure is taken at that transition.

The two-port bank decides the value. Its read stage keeps 0.13 ns at the
0.19 ns clock transition that the Budgets section assumes, and at 0.4 ns the
access grows by 0.06 ns, which leaves about half of it. A limit close to the
SRAMs' own 0.5952 ns would leave nothing for the spread of the extraction. A
flip-flop clocked at 0.4 ns needs 0.10 ns more clock to Q than the 0.44 ns in
the budgets, and that comes out of the 0.5 ns kept for slews. The minimum pulse
width stays far below the 3.47 ns half period of ``clk_dsp``, and the tree
buffers' rise and fall delays differ by under 10 ps a stage at any of these
transitions, so duty cycle does not decide either.

At 160 MHz the reason is checked again with the read stage of the Budgets
section, which keeps 0.35 ns with the SRAMs' early clock at a 0.1 ns clock
transition. From 0.1 to 0.4 ns of clock transition the two-port bank's
clock to ``DOUT`` grows by 0.12 ns (5.28 to 5.40 ns at 10 fF), which leaves
0.23 ns, still over half of the stage's margin. So 0.4 ns holds for both
grades. The SRAM clock pins are held tighter in practice, by the sign-off's
150 ps at the typical corner (about 0.22 ns at the slow corner), where the
access grows by only 0.04 ns.

One value serves all four clocks. Below the controllers, ``clk_dsp``,
``clk_afe`` and ``scan_clk`` share the same trees, and ``scan_clk`` reaches the
banks in shift mode. A looser limit for the slow clocks would only apply to
their entries (the ring mux and the ``scan_clk`` port buffer), where a slow
edge buys nothing and adds insertion delay and noise sensitivity.

The sign-off holds only the register clock pins, to 150 ps at the typical
corner (about 0.22 ns at the slow corner, where the clock buffers' transitions
are 1.45 to 1.5 times longer). Its electrical check does not apply the SDC's
clock-path limit, and it passes on the release-1 layout with the ring mux at
0.83 ns. The limit is therefore measured by our clock check (``make
check-clocks``), at every pin, mode and corner, with the same parasitics as
insertion and skew. In the release-1 layout (run ``slew-0``) the ``clk_dsp``
and ``clk_afe`` trees stay within 0.23 and 0.15 ns at the slow corner, while
the entries of ``clk_ring`` and ``scan_clk`` reach 0.86 ns. The run record
Clock-path transition on the release-1 layout gives the figures.

Control nets
------------

Four nets reach hundreds or thousands of pins: the scan enable and the
synchronized resets of the three domains. Each reset net starts at its
domain's reset select, which synthesis merges with the synchronizer output
into one ``sg13g2_o21ai_1``.

====================  ======================  =====  ========================================  ===============
Net                   Driver                  Sinks  Sinks are                                 Timed in
====================  ======================  =====  ========================================  ===============
``scan_en``           port, west edge         6,154  scan enables of the chained flops and     ``shift``
                                                     clock gates, reset selects, scan output
                                                     gates, controller inputs
``rst_dsp_sync_n``    ``u_rst_dsp`` select    4,211  4,068 register resets and 143 gates of    ``func``
                                                     synchronous resets
``rst_afe_sync_n``    ``u_rst_afe`` select    641    register resets                           ``func``
``rst_ring_sync_n``   ``u_rst_ring`` select   273    register resets                           ``func``, ``shift``
====================  ======================  =====  ========================================  ===============

Left to ``repair_design``, these nets became chains of the smallest buffer,
up to nine deep, so that one sink of the ``clk_dsp`` reset saw its edge
0.9 ns after the driver and another 3.7 ns after it. We build them instead
as trees (``flow/control_trees.tcl``), at placement before the electrical
repair. Buffers that earlier steps left on a net are removed first. The
timing-driven global placement buffers ``rst_ring_sync_n``, for example,
because it is below the large-net threshold that holds the other three.

The sinks of a net are cut into groups of at most eight, the kit's fanout
limit, by halving the longer side of their box each time, at a count that
leaves whole groups on each side. A buffer goes to the centre of each group.
These buffers are grouped the same way, and so on level by level, until at
most eight are left. Every sink therefore sees the same number of buffers,
and the wires of one level are alike. In run ``trees-1`` the median leaf group
spans about 65 um and the median second-level group 190 to 250 um
(half-perimeter), while a few groups of sparse sinks at the edges of a
domain span up to 650 um. A centre that falls on a macro or its halo
moves to the nearest edge, and a buffer that lands in a lane's region joins
it.

The top level is fed from an ``sg13g2_buf_16`` beside the driver, or at the
``scan_en`` pin, through more ``sg13g2_buf_16`` at most 500 um apart. The
last of them sits at the centre of the top level. The repeaters are needed
because the drivers are far from the centre of their sinks. For ``scan_en``
that is about 1.5 mm, which at the placement estimate's 2.07 ohm and
0.173 fF per um is 3.1 kohm and 0.26 pF, some 0.4 ns of distributed RC
before any load is counted. A repeater stage costs 0.17 to 0.3 ns.

Each buffer's load is its pins' capacitance plus 0.173 fF per um of a
rectilinear spanning tree over its pins, and it gets the smallest of
``sg13g2_buf_1``, ``_2``, ``_4``, ``_8`` and ``_16`` for which:

- the load is at most 85% of the cell's ``max_capacitance``, the flow's
  margin;
- the drive resistance times the load, which is close to the kit's output
  transition, is at most 0.5 ns.

The transition limit less the same margin is 2.13 ns, so the 0.5 ns target
binds. Near the limit a level would cost up to 1.5 ns, and at the target it
costs about 0.5 ns at the slow corner. For example, a leaf with eight reset
pins (4.8 fF each) and 100 um of wire drives 56 fF, which an
``sg13g2_buf_1`` (6.27 kohm) drives in 0.35 ns. A second-level buffer with
eight ``sg13g2_buf_1`` inputs (2.2 fF) and 400 um of wire drives 87 fF,
which would take an ``sg13g2_buf_1`` 0.55 ns, so it gets an
``sg13g2_buf_2``.

A few sinks are fed from the root instead, through buffers of their own,
one level below it. They are the clock controllers' own flops and gates,
which run on the raw clock and so see their edge up to 2 ns before the
rest of their domain, and the reset selects, whose output goes on through
another of these trees. In shift mode ``scan_en`` reaches the ``clk_dsp``
controller's flops through the ``scan_en`` tree, the dsp reset select and
the dsp reset tree, within a bound of 22.944 ns from the ``scan_clk`` edge.
The port takes 16 ns of it and the reference register's clock latency
about 2.6 ns, which leaves about 4 ns for both trees. At the full depth of
both the path missed by 1.9 ns after the clock tree (run ``trees-0``). Groups of these sinks
are also halved while they span more than 500 um, because the two
controllers sit at opposite edges. The controllers' pulse-count flops are
chained and clocked from the tree, so they stay with the other sinks.

The trees as built at placement (run ``trees-1``), by level from the
leaves, in drive strengths of ``sg13g2_buf_N``:

.. list-table::
   :header-rows: 1
   :widths: 18 8 16 14 10 8 10 16

   * - Net
     - Sinks
     - Level 1 (leaves)
     - Level 2
     - Level 3
     - Level 4
     - Root and repeaters
     - Fed from the root
   * - ``scan_en``
     - 6,154
     - 753 x1, 14 x2, 2 x4
     - 67 x1, 30 x2
     - 6 x2, 7 x4
     - 2 x8
     - 5 x16
     - 5 sinks on 3 x1
   * - ``rst_dsp_sync_n``
     - 4,211
     - 511 x1, 14 x2, 1 x4
     - 39 x1, 26 x2, 1 x4
     - 9 x4
     - 2 x4
     - 3 x16
     - 8 sinks on 1 x1
   * - ``rst_afe_sync_n``
     - 641
     - 72 x1, 8 x2
     - 6 x1, 4 x2
     - 1 x2, 1 x4
     -
     - 2 x16
     - 8 sinks on 1 x1
   * - ``rst_ring_sync_n``
     - 273
     - 35 x1
     - 5 x1
     -
     -
     - 3 x16
     - none

At placement the ``clk_dsp`` reset reaches its 4,203 tree sinks 2.49 to
2.96 ns after its driver, and ``scan_en`` its 6,149 tree sinks 2.80 to
3.21 ns after the pin. The synchronous reset paths, which had been the worst
``clk_dsp`` paths at placement, gain 1.2 ns. ``repair_design`` finds no
violation on these nets and the setup repair at placement leaves them
alone, so they need no ``dont_touch``. The run record Control-net trees
gives the figures before and after, and what the later repairs changed.

Power grid
----------

The grid has three layers:

- Metal1 rails along the standard cell rows, 0.44 um wide.
- TopMetal1 straps running north-south, 5 um wide, one of each net every
  90 um. Metal1 runs east-west, so each rail meets every strap and joins it by
  a via stack.
- Metal5 straps over the SRAMs only, 4 um wide. ``VDD`` straps lie 10, 54 and
  98 um from a macro's lower edge, so that they cross the ``VDD!`` bars in
  either orientation, with ``VSS`` straps between them. They connect down to
  the macros' Metal4 bars and up to the TopMetal1 straps. ``VDDARRAY!`` is
  joined to ``VDD``.

Metal5 straps across the whole core would only block the via stacks of the
other net, so we keep Metal5 for the memories and the signals. The block's
supply pins are its TopMetal1 straps.

The chip's TopMetal2 feeds the TopMetal1 straps. We assume that it crosses
every other strap of each net, 180 um apart, every 180 um along the strap,
which gives about 10 by 7 feed points on each net. These points are the
sources for the IR drop analysis, and the grid script writes them out. The
block draws no TopMetal2.

Static IR drop is held to 3% per rail at the slow corner, 32.4 mV on ``VDD``
and on ``VSS`` each, at the power of the sustained workload
(``test=workload``). This is the block's share. The drop in the chip's
TopMetal2 and pads comes on top of it.

Budgets
-------

Two speed grades use one layout. At 144 MHz ``clk_dsp`` has 6.944 ns and
``clk_afe`` 20.833 ns. At 160 MHz, for the panel product that samples at
3.33 MS/s, they have 6.25 and 18.75 ns. The layout is built and closed at
160 MHz and signed off at both. One setting chooses the grade
(``SONORA_MHZ``, a mode variable of each sign-off configuration and
``GRADE_MHZ`` for the flow), and the constraints derive every figure that
follows from a period (``sdc/sonora_grade.tcl``). Setup uncertainty is 3%
of the period, rounded up to 5 ps: 0.21 and 0.625 ns at 144 MHz, 0.19 and
0.565 ns at 160 MHz.

A ``clk_dsp`` stage at the slow corner:

================================================================  ==========  ==========
Item                                                              144 MHz     160 MHz
================================================================  ==========  ==========
Period                                                            6.944       6.25
Setup uncertainty, 3% of the period                               -0.21       -0.19
Derate, 5% (taken on the period)                                  -0.35       -0.31
Scan flop clock-to-Q and setup (``sg13g2_sdfrbpq_1``)             -0.76       -0.76
Skew between registers, design target                             -0.25       -0.25
Left                                                              5.37        4.74
Planned for logic and wire                                        4.5         4.4
================================================================  ==========  ==========

The clock-to-Q (0.44 ns) and setup (0.32 ns) are the slow Liberty's at about
0.1 ns clock transition and 23 fF load. The specification allows 0.6 ns of
skew, and at 160 MHz the full allowance would leave 4.39 ns, less than the
logic that release 1.3 had planned. So the tree has a design target of
0.25 ns between register sinks at the slow corner, which every tree trial
is judged against, with the SRAMs' planned offset below on top and the whole
inside 0.6 ns. A 16x12 multiply alone is estimated at 4.0 to 5.3 ns at this
corner, which is why each multiply-accumulate of the filter has three stages
and the update multiply two. The paths of release 1.3 that do not fit 4.4 ns
are listed in the run record Release 1.4, and the specification's RTL freeze
section gives each change that they led to.

An SRAM read stage ends in a flip-flop at the macro's ``DOUT`` pins. The
macros' clock to ``DOUT`` is 5.25 to 5.39 ns at the slow corner, which at
160 MHz leaves almost nothing for wire and skew, so the tree clocks every
SRAM early by one leaf stage: its clock pin hangs on a second-level buffer,
next to the leaves that clock the registers around it, and sees the clock
about 0.2 ns before them (``E`` below):

================================================================  =======  =======  =======
Item                                                              2P 144   2P 160   1P 160
================================================================  =======  =======  =======
Period, less uncertainty and derate                               6.384    5.748    5.748
Clock to ``DOUT`` (Liberty, 0.1 ns clock, 10 fF)                  -5.28    -5.28    -5.22
Flip-flop setup                                                   -0.32    -0.32    -0.32
SRAM clock early by one leaf stage (E)                            0        +0.20    +0.20
Left for wire, skew and clock slew                                0.78     0.35     0.41
================================================================  =======  =======  =======

The 1P column takes the slower 256x64 macro. Each ``DOUT`` still goes
straight into a flip-flop placed at the pin, with no logic between. The
early clock is paid by the SRAMs' write side: address, data and enables
leave registers clocked E later and must meet the macro's setup E sooner.
Those paths had at least 4.6 ns of slack at 144 MHz in release 1.3, so
about 3.9 ns at 160 MHz, far more than E. Hold at the SRAM inputs gains E,
and hold at the ``DOUT`` flip-flops loses it against a clock to ``DOUT``
of over 1.5 ns at the fast corner. E counts in the skew limit, which is
measured over every sink, SRAMs included: 0.25 ns between registers and
0.2 ns for the SRAMs make 0.45 ns, inside 0.6 ns.

Paths between clock domains are bounded with
``set_max_delay -ignore_clock_latency`` at one period of the faster clock
(``clk_dsp``'s between it and either other clock, ``clk_afe``'s between
``clk_afe`` and ``clk_ring``) and have no hold check. At 160 MHz the timer
finds a common period of ``clk_dsp`` and ``clk_afe`` (18.75 ns, three and one
cycles), which it does not at 144 MHz. The crossings keep their own bounds
and hold cuts in both grades, so no clock group stands in for them, and the
bounds are the same kind of figure in both. Each reset's assertion is bounded
by four cycles of its own clock and each trigger by one period of its
controller's clock. In shift mode ``scan_en`` reaches each controller's
synchronizer within the 16 ns port budget plus one period of that clock
(22.944 and 36.833 ns at 144 MHz, 22.25 and 34.75 ns at 160 MHz).

The ports' budgets are the specification's limits. Two follow from them for
the layout:

- The AFE inputs may change as early as the ``clk_afe`` pin edge (minimum
  delay 0), while the input registers see the clock one insertion delay later.
  Each of the 121 input paths therefore needs about that much delay at the
  fast corner to meet hold, which the flow adds as delay cells. Setup leaves room for it, since the data
  arrive 9.4 ns into a 20.833 ns period.
- The ``rpt_`` outputs must reach the pins 3.63 ns after the register clock
  at 144 MHz and 2.96 ns at 160 MHz (the period less 3.1 ns outside and the
  uncertainty), and ``rpt_ready`` must reach the report registers within
  the same time, so the report registers sit in the gap under those pins.

Spare cells
-----------

A logic fix found after the base layers are fixed can only rewire cells
that are already there. We therefore place clusters of spare cells across
the core, tied off and unused, so that such a fix costs metal and via masks
only. Every spare is an ordinary kit cell whose name starts with
``spare_``, and the spares stage (``flow/spares.tcl``) adds them between
global placement and the rest of placement.

Reach
~~~~~

A fix that uses a spare routes an existing net to the spare and the
spare's output back to the load, so the spare adds its own delay and the
delay of driving that wire there and back. We allow a fix one eighth of the
``clk_dsp`` period at the slow corner, 0.868 ns at 144 MHz and 0.781 ns at
160 MHz. In the signed-off layout
of ``release-1`` (extracted, capacitance scaled by 1.12), 12,750 of the
13,360 ``clk_dsp`` endpoints (95.4%) have at least that much setup slack, so
most logic can take a fix without new timing work.

The delays below were computed with OpenSTA from the kit's slow Liberty. An
``sg13g2_inv_1`` drives the spare through d um of wire, and the spare drives
another ``sg13g2_inv_1`` through d um more. Each wire is a lumped load of
0.194 fF/um (the platform's 0.173 fF/um for signal wires, scaled by 1.12 as
the sign-off does) with its Elmore delay at 2.07 ohm/um added. The figure is
the delay from the driver's input to the load's input, less that of the
direct connection, on the spare's slowest input.

=====================  =========  =========  =========  =========
Spare, slowest input   100 um     150 um     195 um     250 um
=====================  =========  =========  =========  =========
``inv_1``              0.344      0.465      0.571      0.698
``buf_1``              0.366      0.471      0.561      0.677
``nand2_1`` (B)        0.377      0.523      0.655      0.816
``nor2_1`` (B)         0.457      0.620      0.763      0.936
``a21oi_1`` (B1)       0.471      0.634      0.778      0.951
``o21ai_1`` (A1)       0.534      0.706      0.859      1.045
``xor2_1`` (A)         0.510      0.666      0.807      0.980
``xnor2_1`` (A)        0.502      0.657      0.797      0.967
``mux2_1`` (S)         0.506      0.610      0.704      0.817
=====================  =========  =========  =========  =========

Delays are in ns. The ``o21ai_1`` binds. Interpolated between the columns
and cut to whole um, it costs an eighth of the period at 197 um at 144 MHz
and at 172 um at 160 MHz, and that is the reach of the grade: every
flip-flop must lie within it (Manhattan distance) of a cluster centre. The
flow takes the reach of the grade that it builds (``flow/settings.tcl``), so
the layout, built at 160 MHz, holds its flip-flops to 172 um, which also
meets the 144 MHz rule. At 195 um the worst output
slew is 0.65 ns and a spare drives about 41 fF, far inside the Liberty
limits of 2.51 ns and 300 fF even after the flow's 15% margin and the
sign-off's scaling. A spare flip-flop's clock-to-output grows from 0.28 ns
to 0.46 ns on 195 um of wire.

Mix and count
~~~~~~~~~~~~~

The mix follows the cells that synthesis chose for the design, counted by
function in the globally placed netlist of ``release-1`` (flip-flops, ties,
buffers and clock cells left out):

=============================================  =======  =======  ===========
Function                                       Cells    Share    In a cluster
=============================================  =======  =======  ===========
NAND, two to four inputs                       3,936    17.1%    2 ``nand2_1``
XOR, XNOR                                      3,617    15.8%    1 ``xor2_1``,
                                                                 1 ``xnor2_1``
AOI (``a21oi``, ``a22oi``, ``a221oi``)         3,561    15.5%    2 ``a21oi_1``
MUX (``mux2``, ``mux4``)                       3,322    14.5%    2 ``mux2_1``
NOR, two to four inputs                        3,286    14.3%    2 ``nor2_1``
OAI (``o21ai``)                                2,285    10.0%    1 ``o21ai_1``
AND, OR, AO                                    1,888     8.2%    none
Inverters                                      1,069     4.7%    2 ``inv_1``
=============================================  =======  =======  ===========

Each class gets its share of twelve gates, rounded, with at least one. AND
and OR are built from a NAND or NOR and an inverter, so their share goes to
the inverters, which most fixes need for a polarity anyway. A buffer
(``buf_1``) serves fixes of delay and fanout, and one ``sg13g2_sdfrbpq_1``,
the flip-flop that the chains hold, serves a missing register stage. All are
the smallest size, for which the reach above was derived.

The inputs of a cluster (35 in all) are tied low through five
``sg13g2_tielo``, at most eight pins a tie, which is the Liberty fanout
limit. Outputs are left open. The flip-flop's clock, reset, data and scan
pins are tied low too, so it holds 0, no clock tree sees it and it is on no
scan chain.

================  ==========  =====================
Cells             Area (um2)  Count in a cluster
================  ==========  =====================
Gates, buffer     139.7       14
Flip-flop         63.5        1
Ties              36.3        5
Cluster           239.5       20
================  ==========  =====================

Placement
~~~~~~~~~

The clusters are placed in two passes. The first puts one cluster at the
flip-flop centroid of every unit (``u_lane[0..3]``, ``u_refs``, ``u_corr``,
``u_noise``, ``u_cent``, ``u_rpt``, ``u_rx``, ``u_seq``, ``u_ring``,
``u_lctl`` and ``u_tbl``). The second puts a cluster at the flip-flop farthest
from every cluster until all are within 185 um, which leaves 10 um for the
moves of legalization and of the later repairs. A few flip-flops lie over a
memory, its keep-out or a foreign lane region after global placement, and
legalization moves them to the nearest free row, once by about 130 um. The
spares stage takes them at that row.

Each cluster is packed into rows at most 24 um wide (three rows of 3.78 um)
on the nearest legal sites, on whole row segments so that it stays out of the
keep-outs, and wholly inside or wholly outside a lane region. The cells are
placed FIRM, so legalization moves the logic round them and never the
spares. A cluster inside a lane region joins that region's group.

The gates, the ties and the tie nets carry ``dont_touch``, so no repair,
resizing or buffer removal changes them. The flip-flops do not, because
odb then refuses the clock tree builder's connection changes on them
(ODB-0370). They are kept by their tie nets instead, and no step times or
repairs a flip-flop whose pins are all constant. Note that global connection
skips ``dont_touch`` cells, so the spares are joined to the supplies before
they get it.

In the first build with spares, from synthesis to the final layout after
the timing ECO, 58 clusters hold 1,160 cells and 13,891 um2. That is 1.98%
of the standard cell area at placement and 1.84% in the final layout. The
farthest flip-flop is 186.0 um from its nearest cluster at both. Every spare
kept its name, master, place and ties through the clock tree, the repairs,
routing and the ECO.

Using a spare
~~~~~~~~~~~~~

A metal-only change is written as a gate list: each used spare with its new
connections, each pin of a placed cell that moves to another net, and the
RTL register that a spare flip-flop holds. The patch stage applies it to a
copy of the signed-off database, lifting ``dont_touch`` for the edit only,
and destroys the wires of every net whose pins changed. Those nets are then
routed on Metal1 to Metal3 in a scratch session read from the DEF, where
every other net is made special with its wires, vias and patches as special
shapes. The router can't move a special net, so every wire outside the
change stays where it was, and Metal4 and above stay untouched. The new
routing is spliced into the patched DEF, which is read back as the final
database.

A spare flip-flop takes its clock from a leaf with room near its cluster.
From release 1.3 every cluster has, within its reach, a ``clk_dsp`` leaf, a
``rst_dsp_sync_n`` leaf and a ``scan_en`` leaf with at most six loads, each
sized for two more flip-flop pins at the cluster. The clock tree builder
prefers an ungated leaf, splits the nearest full leaf where none has room,
and adds an empty leaf of the tap's branch at a cluster with no ``clk_dsp``
flip-flop in reach (the south edge, which serves ``clk_afe`` and ring
logic). The control trees halve the nearest full leaf group. In release 1.2
almost every reset and scan enable leaf drove eight loads, so that change
split one with the cluster's buffer or inverter pair and moved a few of the
leaf's loads behind it. The flip-flop joins the chain whose link
passes nearest, between two flip-flops that it rewires in metal.

A held wire can lie over a spare's pin or hem in a moved pin, and the
router then leaves a spacing marker that it can't clear. A net changed by
the change must also not have wires on Metal4 or above, since it loses them
all. Release 1.2 met both: it takes the pen bits after the valid gating,
since ``pen_y`` runs on Metal4, uses leaves whose wires lie on Metal3 and
below, and routes one neighbour again whose Metal2 crossed the XOR gate's
output pin (run record Release 1.2).

The floorplan check holds the spares at placement and on the final layout
(``CHECK_ODB``):

==================  ==============================================================
Item                Rule
==================  ==============================================================
``spare_cells``     every cluster has the mix above
``spare_ties``      every input on a tie of its own cluster, at most eight a tie,
                    every output open
``spare_kept``      all fixed, the gates, ties and tie nets ``dont_touch``
``spare_list``      names, masters, places and orientations as the spares stage
                    listed them (``spares.txt`` in the build folder)
``spare_spread``    every flip-flop within the reach of a cluster centre
                    (172 um at 160 MHz)
``spare_used``      with a gate list (``CHECK_GATES``), every used spare connected
                    as the list says and its other inputs still tied
``spare_leaves``    a ``clk_dsp``, a reset and a scan enable leaf within reach of
                    every cluster with room for two more loads at its size and
                    slew (at placement the reset and scan enable leaves only)
==================  ==============================================================

With a gate list the used spares are counted apart: the tie rules apply to
the spares left, the spread is taken over the clusters' spares left, and a
used spare flip-flop counts as a flip-flop that must be on a chain.

The spares are counted apart from the utilization target, since they have
no function until a change uses them. The check prints the figure with them
too.
