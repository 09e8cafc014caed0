Own checks on planted faults
============================

``make checks-fault THREADS=8`` ran once on the build of ``release-1``, right
after its ``make signoff`` (where every one of these checks passed) and its
release run. Each line below plants a fault in a copy (a netlist, a chain
list, a GDS, an abstract) or tightens a limit, and passes only if the check
fails with the expected message. The target exited 0 in 6 minutes, every
flow stage up to date.

=================  ============================================  ==========================================================================
Check              Fault                                         Output
=================  ============================================  ==========================================================================
Scan shift         chain 3 cut at its middle flop                SCAN FAIL: 331 of 5001 bits wrong
Scan shift         two neighbours of chain 5 swapped in the      SCAN FAIL: 3 links differ from the chain list
                   chain list
Four-state         ``rst_afe_n`` left undriven                   FOURSTATE FAIL: unknown outputs in 9000 of 9000 clk_dsp cycles
Controller         dsp pulse gate joined to its clock            CONTROLLER FAIL: 13 count errors, 17295 clk_dsp and 0 clk_afe phase faults
Controller         afe count flop not read by the controller     CONTROLLER FAIL: 2 count errors, 0 clk_dsp and 0 clk_afe phase faults
Clock tree         a tenth of the specification's limits         CLOCKS FAIL: 24 misses over the limits (insertion 0.27 ns, skew 0.06 ns
                                                                 clk_dsp and 0.08 ns clk_afe)
TopMetal2          two 6 um lines 2 um apart                     TM2 FAIL: 2 edge pairs of TopMetal2 lines closer than 5.0 um (TM2.bR)
LEF abstract       one signal pin moved by 2 um                  LEF FAIL: 1 items differ in build/checks/sonora_planted.lef
Liberty models     slow model checked at the fast corner         LIBERTY FAIL: corner fast, 1148 arcs differ (853 timing, 295 capacitance)
=================  ============================================  ==========================================================================

The clock tree fault counts 24 misses: insertion and skew of ``clk_dsp`` and
``clk_afe`` in func and capture at three corners. The floorplan check, which
CI runs on the placed database, is not part of this target. Its fault
(``make check-floorplan-fault``, lane 1's bank turned to R0 in a copy) was
run separately on the same build and failed as it should:

::

    FAIL memory_orientation     u_lane[1].u_bank.u_macro (R0, flush 1)
