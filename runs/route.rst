Detailed route and the routed clocks
====================================

Run ``route-1`` (``flow/detail_route.tcl``, 8 threads). Fill cells go in
before routing (77,947 of ``sg13g2_fill_8`` to ``fill_1``, no decap cells,
which break the kit's M1.b). The router's violations fell by iteration as
9,450, 2,043, 1,673, 46, 4, 4 and 0, and two antenna rounds took the
violating nets from 5 to 1, each rerouted clean. The stage took 18 minutes,
most of the flow's time.

The routed design has 38,942 cells and 791,692 um2 of standard cells, 58.6%
of the core with the memories. The first GDS stream stopped on eight SRAM
filler cells that are empty in the kit's own SRAM GDS, so the stream now
requires a layout only for cells that the DEF places.

Clock arrivals on the routed layout, extracted with the kit's RC rules,
registers and SRAM clock pins, the controllers' own flip-flops left out:

=========  ==========  ======  ===============  ==========
Mode       Clock       Corner  Insertion (ns)   Skew (ns)
=========  ==========  ======  ===============  ==========
func       clk_dsp     slow    2.00             1.15
func       clk_dsp     fast    0.87             0.51
func       clk_afe     slow    0.93             0.12
capture    clk_dsp     slow    2.42             1.15
capture    clk_afe     slow    1.34             0.12
shift      scan_clk    slow    2.29             1.55
=========  ==========  ======  ===============  ==========

The placement estimate of the clock wires (2.49 ohm/um) was about 1 ns high
on insertion. Insertion now meets 2.7 ns in both modes, while ``clk_dsp``
skew (1.15 ns) is almost twice its limit. The early sinks sit on the tap's
SRAM branch and the late ones behind the noise and lane clock gates, whose
branches the tree builder does not balance against the tap.

Setup is met everywhere (``clk_dsp`` +1.118 ns at the slow corner). Hold
misses by 0.405 ns (slow) and 0.158 ns (fast) on five SRAM data inputs in
func and capture, and by 0.484 ns in shift.

The first ECO on this layout (``eco-1``) added 114 hold buffers and then
stopped in detailed routing with DRT-1010 (non-orthogonal wires on Metal2 at
the SRAM pin rows), because it had extracted parasitics in its own session.
It now reads the SPEF that the views stage writes, and routes clean.
