Integration notes
=================

Sonora-EMR is delivered as one hard block in IHP SG13G2, about 31,000 cells and
seven SRAMs, placed and routed flat. Its signals use Metal1 to Metal5 and its
supply grid Metal5 and TopMetal1. TopMetal2 over the block belongs to the
chip. The block sits between the coil front end on its south edge, the MCU on
its north edge and the configuration ring, which enters on the west edge and
leaves on the east edge. Clocks, resets and test controls come in at the
northwest corner, next to the chip's clock generator and test controller.

No layout has been built yet. Sizes below are the estimates derived in
Floorplan and clocking, and the hand-off views will carry the measured
figures.

Placement
---------

The outline is a 3:2 rectangle with its long sides north and south, estimated
at 1,837 by 1,225 um around a core of 1,817 by 1,202 um, and it is fixed at RTL
freeze.
The block is placed unrotated and unmirrored, since the pins of each edge face
the neighbour on that side.

The block draws no TopMetal2. The chip may route its TopMetal2 straps and
signals over it, and the kit's TopMetal2 spacing rules there are the chip's to
meet.

Ports by edge
-------------

Pins on the north and south edges are on Metal2 and those on the west and
east edges on Metal3. The bit order and the exact pin positions are in the pin
order view. Port behaviour is in the interface document.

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
the east and 203 on the south.

Clocks
------

=============  =========  ===========================  ==============================
Clock          Frequency  Source                       Relation
=============  =========  ===========================  ==============================
``clk_dsp``    144 MHz    chip clock generator         main clock
``clk_afe``    48 MHz     coil front end               asynchronous to ``clk_dsp``
``clk_ring``   20 MHz     configuration ring           asynchronous
``scan_clk``   25 MHz     chip test controller         test only
=============  =========  ===========================  ==============================

``clk_dsp`` and ``clk_afe`` come from one reference at a ratio of three, but
with unknown phase. The block treats them as asynchronous. All crossings
inside are synchronized (the sample FIFO and four-phase handshakes), and the
chip needs no phase relation between any two clocks. The ratio does matter for
throughput. The front end delivers a set every 16 ``clk_afe`` cycles and a lane
needs 42 ``clk_dsp`` cycles per set (specification, Lanes), so ``clk_dsp`` must
stay above 2.625 times ``clk_afe``. At the nominal ratio the lanes have 48
cycles. Sets that do not fit are discarded and counted, never corrupted.

``clk_dsp`` and ``clk_afe`` must keep running at full frequency in test mode,
during shift too, because the clock controllers and their synchronizers run on
them.

Resets
------

All three resets are active low, asserted asynchronously and released through a
two-stage synchronizer in the domain's clock. Neither edge needs any timing
relation to a clock. Any reset may be used alone, in any order with the
others.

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
``rpt_valid`` is low and ring frames are neither taken nor forwarded.

In test mode (``tst_mode`` at 1) every domain's reset comes from
``rst_dsp_n``, and ``rst_afe_n`` and ``rst_ring_n`` are ignored.

Test
----

``tst_mode`` is static. It is 0 in functional use and 1 for the whole of a
chip test. It may change only with ``scan_clk`` stopped low, ``scan_en`` at 0
and all three resets low, as Clock controller programming gives it (section
Entering and leaving test mode). The block therefore leaves a test from its
reset state and not with whatever the last pattern left.

The scan ports, ``scan_en`` and the two triggers come from the chip's test
controller. There are eight scan chains, each within one clock domain, and
their lengths will be in the scan chain list. How to shift and how to run an
at-speed capture with the clock controllers is described in Clock controller
programming.

Port timing
-----------

These budgets are the specification's limits. Each gives the share of the
period taken outside the block, with a minimum of 0 ns everywhere.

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
that edge. The front end's interface is
source-synchronous and needs no knowledge of the block's clock tree.

The MCU, ring and scan budgets count from the block's register clock. The
chip must balance its clock to the MCU and ring registers against the block's
clock insertion delay, which is at most 2.7 ns for ``clk_dsp`` and will be
given by the Liberty view.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``. The SRAMs' array supply is
joined to ``VDD`` inside. Both nets come out as TopMetal1 straps running
north-south, and the chip's TopMetal2 must connect to them. The block's IR drop
analysis assumes a connection every 180 um in both directions, about 10 by 7
points on each net. With fewer connections that figure no longer holds.

Static IR drop is held to 3% per rail at the slow corner (32.4 mV at 1.08 V) at
the points above. This is the block's share, and the drop in the chip's
TopMetal2, bumps and pads adds to it.

Hand-off views
--------------

``make handoff`` builds every view from a clean checkout into
``build/flow/handoff`` (the GDS and netlist stay in ``build/flow``). The
views come from the signed-off database, the ECO's output.

=====================  ===================================================  ==================================
View                   Content                                              File
=====================  ===================================================  ==================================
GDS                    full layout, with no TopMetal2                       ``8_final.gds``
LEF abstract           outline, signal pins, supply pins on TopMetal1       ``handoff/sonora.lef``
Liberty                timing model at the slow, typical and fast corners   ``handoff/sonora_*.lib``
Netlist                Verilog gate netlist, scan chains included           ``8_final.v``
SPEF                   parasitics of the final layout                       ``handoff/sonora.spef``
SDC                    constraints for ``func``, ``shift`` and ``capture``  ``handoff/sonora_*.sdc``
Pin order              every port with its edge, layer and position         ``handoff/sonora_pins.txt``
Scan chain list        each chain's flip-flops in shift order               ``scan_chains.txt``
Controller note        shift and capture procedure for the test team        Clock controller programming
=====================  ===================================================  ==================================

The Liberty models are written one corner a session and have not been
checked against the routed block's own timing. The SPEF is extracted with
the kit's nominal rules only.
