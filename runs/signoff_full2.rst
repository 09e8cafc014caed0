Second whole sign-off, after the ECO
====================================

Run ``signoff-2``: ``signoff run signoff/sonora.toml --record`` on the
ECO's database (``8_final``), made by ``make all`` with port buffers at
placement and the ECO in the flow (run ``eco-2``: hold and setup repair in
func, then hold in shift, on the parasitics that the views stage extracts).
27 checks passed, among them DRC, LVS, routing, antennas, the grid, IR drop,
equivalence, the RTL match, gate simulation, coverage and mutants.

Setup and hold now hold in every mode at every corner:

=========  ==============  ==============  ==============
Mode       Corner          Setup (ns)      Hold (ns)
=========  ==============  ==============  ==============
func       slow            +0.036          +0.204
func       typical         +1.668          +0.125
func       fast            +2.357          +0.049
capture    slow            +0.036          +0.204
capture    typical         +1.641          +0.125
capture    fast            +2.338          +0.049
shift      slow            +0.380          +0.114
shift      typical         +2.886          +0.074
shift      fast            +4.279          +0.034
=========  ==============  ==============  ==============

::

    FAIL  electrical   21 of 28 items passed
          capacitance/func/slow_1p08V_125C: u_lctl.lane_samples[30]_reg/Q 306.9 fF (at most 300)
          slew/func/slow_1p08V_125C: u_lane[0].u_bank.u_macro/B_DIN[3] 0.6492 ns (at most 0.5952)
          port_buffers: 9 ports meet logic with no buffer or pad between: scan_clk, scan_out[0] ...

The flow repairs slew and capacitance on the nominal extraction, and the
sign-off scales its capacitance by 1.12 at the slow corner, so the two pins
that were within about 10% of their limit in the flow are over it here.
``buffer_ports`` skipped ``scan_clk`` and the scan outputs, which the
functional constraints hold constant. The other two failing checks were
pending rows whose items had passed (``slack``, ``record``); those rows are
removed.

Other figures: 52.2 mW on the workload at the slow corner, static IR drop
0.13% (1.36 mV), 39,276 placed cells, 781,604 um2 of standard cells,
utilization 58.1%, 1.97 m of signal wire and 290,050 vias, worst clock slew
72 ps at the typical corner.

The project's own checks on the same netlist and layout: scan shift PASS
(8 chains, 5,001 bits compared), four-state PASS on the synthesized and the
routed netlist, controller check PASS (4 captures, each with exactly its
programmed pulses in its own domain), TopMetal2 PASS (no TopMetal2 shape),
and clock tree FAIL:

=========  ======  ==========  ===============  ==========
Mode       Corner  Clock       Insertion (ns)   Skew (ns)
=========  ======  ==========  ===============  ==========
func       slow    clk_dsp     2.577            1.417
func       fast    clk_dsp     1.144            0.646
func       slow    clk_afe     1.272            0.169
capture    slow    clk_dsp     3.028            1.417
capture    fast    clk_dsp     1.333            0.646
capture    slow    clk_afe     1.733            0.169
=========  ======  ==========  ===============  ==========

Two fixes were tried after this run in one flow run (``make all``, run
``route-3``): a buffer after each scan-out gate and one at the ``scan_clk``
pin, and the controller's pulse gate moved off the controller flops' buffer
onto the clock port. The detailed router stopped with DRT-0206
(checkConnectivity error, on a net of lane 3) and the run produced no
layout, so both fixes were taken out of the flow again and stand as open
items.

A third ECO (``eco-3``) on the same routed layout repaired slew and
capacitance with a 15% margin for the sign-off's capacitance scaling. Its
timing matched ``eco-2`` (func hold +0.050 ns, shift hold +0.050 ns at the
fast corner in the flow's view), but ``check_antennas`` found 2 antenna
violations after its incremental routing, because the ECO stage does not
repair antennas. We did not run the sign-off on it and kept ``eco-2``. The
next ECO needs ``repair_antennas`` after its routing as well as the margin.
