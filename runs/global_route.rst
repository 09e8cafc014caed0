Global route
============

Run ``grt-2`` (``flow/global_route.tcl``). Signals route on Metal1 to
Metal5 with capacity adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15
on Metal4 and Metal5, and tracks at 0.48 um (x) and 0.42 um (y).

Global routing had no overflow on any layer, 20.7% usage and 2.74 m of
wire, in 24 s. ``repair_antennas`` took the 84 antenna violations to 0 in
three iterations.

Timing on the global-route parasitics was worse than the tree stage's
estimate, as expected. The worst setup path ran from a lane's tap register
through the 18-bit update add and saturation into a bank write-data flop,
where a ``sg13g2_buf_1`` drove 0.174 pF (1.03 ns). Repair on the global
route's parasitics with incremental routing added 110 buffers, resized 54
cells and added 76 hold buffers.

====================  ==========  ==========
Functional mode       Before      After
====================  ==========  ==========
setup ``clk_dsp``     -1.302 ns   -0.085 ns
hold ``clk_dsp``      -0.304 ns   -0.032 ns
setup ``clk_afe``     not kept    +8.786 ns
hold ``clk_afe``      not kept    +0.087 ns
setup ``clk_ring``    not kept    +18.584 ns
recovery              -0.285 ns   +2.322 ns
overflow              0           0
====================  ==========  ==========

Detailed routing started from this database with ``clk_dsp`` 85 ps short,
which the extracted parasitics are expected to recover.
