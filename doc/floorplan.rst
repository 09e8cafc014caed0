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
sink sees the same stages whether it is gated or not:

==========  ==========================================  ===========================================
Stage       Cell                                        Place
==========  ==========================================  ===========================================
Drive       ``sg13g2_buf_16``, one for each branch      beside the tap
Gate        ``sg13g2_slgcp_1`` of a lane or the noise   centre of the branch
            estimator, ``sg13g2_buf_16`` for the
            ungated branch
Root        ``sg13g2_buf_16``                           beside the gate
Level 3     ``sg13g2_buf_16``, at most 8 a root         centre of its level-2 buffers
Level 2     ``sg13g2_buf_16``, at most 8 each           centre of its leaf buffers, within 400 um
Leaf        ``sg13g2_buf_8``, at most 8 sinks each      centre of its sinks, within 100 um
==========  ==========================================  ===========================================

There are six branches: the four lanes and the noise estimator below their
clock gates, and one for all ungated sinks. SRAM clock pins are sinks like any
flip-flop and are clustered at their pin, so the banks are no longer clocked
early. Clusters are runs of sinks along a Hilbert curve over the die, cut at
eight or where the next sink would stretch the cluster past its span. The
fanout limit of 8 then holds everywhere and wires at each level are alike.
A branch whose mean arrival at placement is early by a whole buffer or more
gets that many ``sg13g2_buf_8`` ahead of its drive buffer. The other clocks are
built by the tree builder below ``u_occ_afe`` and ``ring_clk_mux``.

Estimate at the slow corner, from the cells' Liberty delays at their loads:

=============================================================  ==========
Part of a ``clk_dsp`` path, slow corner                         Delay (ns)
=============================================================  ==========
Controller (pulse gate, ``u_switch``)                           0.34
Trunk, four ``sg13g2_buf_16`` over 1,531 um                     0.60-0.80
Drive, gate or its buffer, root                                 0.40-0.65
Levels 3 and 2, long wires (up to 1 mm and 400 um)              0.50-0.60
Leaf                                                            0.15
Total                                                           2.0-2.5
=============================================================  ==========

The lane and noise gates are slower than the buffer that takes their place on
the ungated branch, and the ungated branch has the longer level-3 wires, so
the two differ by under 0.1 ns and need no padding.

As built and routed (run ``signoff-5``, extracted, capacitance scaled as the
sign-off scales it), the tap is reached 0.93 ns after the pin and the clock
gates' inputs 1.09 to 1.12 ns after it. In the release build
(``release-1``) every register and SRAM clock pin of ``clk_dsp`` sees its
edge 1.92 to 2.23 ns after the pin at the slow corner, in functional and
capture mode alike, so insertion is 2.23 ns and skew 0.31 ns. At the fast
corner they are 1.02 ns and 0.17 ns. The estimate above holds, at its lower
end. The run records give the latency of each branch of ``signoff-5``, and
the integration notes every tree of ``release-1`` in each mode and corner.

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

A ``clk_dsp`` stage at the slow corner:

================================================================  ==========
Item                                                              ns
================================================================  ==========
Period                                                            6.944
Setup uncertainty, 3% of the period                               -0.21
Derate, 5% (taken on the period)                                  -0.35
Scan flop clock-to-Q and setup (``sg13g2_sdfrbpq_1``)             -0.76
Skew                                                              -0.60
Left                                                              5.02
Planned for logic and wire                                        4.5
================================================================  ==========

The clock-to-Q (0.44 ns) and setup (0.32 ns) are the slow Liberty's at about
0.1 ns clock transition and 23 fF load. We plan with 4.5 ns and keep the
remaining 0.5 ns for slews and detours that a trial netlist does not show.
A 16x12 multiply alone is estimated at 4.0 to 5.3 ns at this corner, which is
why each multiply-accumulate of the filter has three stages and the update
multiply two.

An SRAM read stage ends in a flip-flop at the macro's ``DOUT`` pins:

================================================================  =======  =======
Item                                                              2P       1P
================================================================  =======  =======
Period, less uncertainty and derate                               6.384    6.384
Clock to ``DOUT`` (Liberty, above)                                -5.33    -5.23
Flip-flop setup                                                   -0.32    -0.32
Skew                                                              -0.60    -0.60
Left for the wire from ``DOUT`` to the flip-flop                  0.13     0.23
================================================================  =======  =======

The 1P column takes the slower 256x64 macro. So each ``DOUT`` goes straight
into a flip-flop placed at the pin, with no logic between. The margin is small
against the full skew allowance. Since the bank and its read register sit in
the same cluster or the next one, their actual skew is a small part of the
allowance.

Paths between clock domains are bounded with
``set_max_delay -ignore_clock_latency`` at one period of the faster clock
(6.944 ns between ``clk_dsp`` and either other clock, 20.833 ns between
``clk_afe`` and ``clk_ring``) and have no hold check.

The ports' budgets are the specification's limits. Two follow from them for
the layout:

- The AFE inputs may change as early as the ``clk_afe`` pin edge (minimum
  delay 0), while the input registers see the clock one insertion delay later.
  Each of the 121 input paths therefore needs about that much delay at the
  fast corner to meet hold, which the flow adds as delay cells. Setup leaves room for it, since the data
  arrive 9.4 ns into a 20.833 ns period.
- The ``rpt_`` outputs must reach the pins 3.63 ns after the register clock
  (6.944 less 3.1 ns outside and 0.21 ns uncertainty), so the report
  registers sit in the gap under those pins.
