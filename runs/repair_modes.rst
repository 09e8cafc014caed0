Timing repair after the clock tree, one mode a session
======================================================

Run ``cts-repair-1`` loaded all three modes in one OpenROAD session
(``read_sdc -mode`` with six scenes) and repaired them together. The
session loads and repairs, but ``at_mean_arrival`` finds no mean arrival
there, so every port budget fell back to the ideal clock: 5,152 hold
endpoints, the worst -2.433 ns (``u_rpt.rpt_valid_reg/D`` from
``rpt_ready``, in shift). Hold repair made no progress in 10 minutes and
we stopped it.

From ``cts-repair-2`` on, ``flow/cts_repair.tcl`` repairs one mode a
session, in the order func, capture, shift, with both corners loaded and
the mode's constraints read again after the tree.

===================================  ==========  ==========
Functional mode, placement estimate  Before      After
===================================  ==========  ==========
slow setup, ``clk_dsp``              -0.402 ns   +0.092 ns
slow hold, ``clk_dsp``               -0.401 ns   +0.094 ns
fast hold, ``clk_dsp``               -0.168 ns   +0.050 ns
fast hold, ``clk_afe``               -0.559 ns   +0.050 ns
===================================  ==========  ==========

The ``clk_afe`` hold misses are the front-end inputs, whose minimum delay
of 0 ns counts from the pin while the register clocks arrive after the
controller and the tree. Repair added 856 hold buffers in func, 87 in
capture and 149 in shift.
