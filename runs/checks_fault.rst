Own checks on planted faults
============================

``make checks-fault THREADS=8`` ran once on the build of ``release-1.1``,
right after its ``make signoff`` (where every one of these checks passed)
and its release run. Each line below plants a fault in a copy (a netlist, a
chain list, a database, a GDS, an abstract, a model) or tightens a limit,
and passes only if the check fails with the expected message. The target
exited 0 in 10 minutes, every flow stage up to date. Since release 1.0 it
also holds the clock-path transition fault, the early-model fault and the
floorplan check's two faults.

=================  ============================================  ==========================================================================
Check              Fault                                         Output
=================  ============================================  ==========================================================================
Scan shift         chain 3 cut at its middle flop                SCAN FAIL: 331 of 5001 bits wrong
Scan shift         two neighbours of chain 5 swapped in the      SCAN FAIL: 3 links differ from the chain list
                   chain list
Four-state         ``rst_afe_n`` left undriven                   FOURSTATE FAIL: unknown outputs in 9000 of 9000 clk_dsp cycles
Controller         dsp pulse gate joined to its clock            CONTROLLER FAIL: 13 count errors, 17295 clk_dsp and 0 clk_afe phase faults
Controller         afe count flop not read by the controller     CONTROLLER FAIL: 2 count errors, 0 clk_dsp and 0 clk_afe phase faults
Clock tree         a tenth of the specification's limits         CLOCKS FAIL: 22 misses over the limits (insertion 0.27 ns, skew 0.06 ns
                                                                 clk_dsp and 0.08 ns clk_afe)
Clock tree         a tenth of the SDC's clock-path transition    CLOCKS FAIL: 25 transition misses in clk_afe, clk_dsp, clk_ring, scan_clk
                   limit                                         at 0.1 times the SDC's limit
TopMetal2          two 6 um lines 2 um apart                     TM2 FAIL: 2 edge pairs of TopMetal2 lines closer than 5.0 um (TM2.bR)
LEF abstract       one signal pin moved by 2 um                  LEF FAIL: 1 items differ in build/checks/sonora_planted.lef
Liberty models     slow model checked at the fast corner         LIBERTY FAIL: func fast late, 1460 of 1783 items differ in sonora_slow.lib
Liberty models     fast early model with the 5% early derate     LIBERTY FAIL: func fast early, 308 of 1783 items differ in
                                                                 sonora_fast_early.lib
Floorplan          lane 1's bank turned to R0                    FAIL memory_orientation     u_lane[1].u_bank.u_macro (R0, flush 1)
Floorplan          the spare cluster that most flip-flops        FAIL spare_spread           6151 flip-flops, worst
                   depend on removed (cluster 33, 79 of them)    u_corr.u_iq.bank_high[70]_reg at 259.0 um from the nearest of 57 clusters
Liberty models     slow late model handed over as the early one  LIBERTY FAIL: func slow early, 18 of 1783 items differ in sonora_slow.lib
Liberty models     slow early model handed over as the late one  LIBERTY FAIL: func slow late, 18 of 1783 items differ in
                                                                 sonora_slow_early.lib
Base fingerprint   one Metal2 rectangle of the top cell moved    GDS DIFFER: 1 of 28 layers differ: Metal2.drawing (10/0)
                   by 0.48 um (a copy with new dates only
                   matches)
Scan shift, 1.2    no gate list                                  SCAN FAIL: spare flop spare_7_sdfrbpq_1_0 is listed in chain 5
Scan shift, 1.2    the new flip-flop left out of the chain list  SCAN FAIL: 1 scan flops are in no chain, first spare_7_sdfrbpq_1_0
Scan shift, 1.2    chain 3 cut, two links of chain 5 swapped     SCAN FAIL: 331 of 5000 bits wrong; SCAN FAIL: 3 links differ from the
                                                                 chain list
Floorplan, 1.2     no gate list                                  FAIL spare_ties             spare_7_a21oi_1_0/A1 is not on a tie of its
                                                                 cluster; ...
Floorplan, 1.2     gate list naming another net for the new      FAIL spare_used             1 differences from ...:
                   flip-flop's scan input                        spare_7_sdfrbpq_1_0/SCD is on u_cent.previous[8], the gate list says
                                                                 u_cent.previous[9]
Floorplan, 1.2     gate list leaving out a pin that the change   FAIL spare_used             1 differences from ...: spare_7_a21oi_1_1/B1
                   connected                                     is on u_rpt._216_, the gate list leaves it on its tie
Floorplan, 1.2     gate list also claiming cluster 33            FAIL spare_spread           6153 flip-flops, worst
                                                                 u_corr.u_iq.bank_high[70]_reg at 259.0 um from the nearest of 57 clusters
LEF, 1.2           one pin moved by 2 um in release 1.1's        LEF FAIL: 1 items differ from build/flow/handoff/sonora.lef: pin
                   abstract, against the original                afe_drv_amp[0]
=================  ============================================  ==========================================================================

Release 1.2 added the rows from the model swap down (run ``release-1.2``,
``make checks-fault`` after its ``make signoff``, exit 0 in 16 minutes).
There every row above failed as before, the slow model at the fast corner
with 1,461 items at the new 2 ps tolerance. The change's rows run on
the changed layout and its gate list. The model swap fails only at the slow
corner, where the ``clk_ring`` outputs' early and late times lie 6.3 to
7.1 ps apart; at the fast corner the two models lie within the check's
2 ps.

The insertion fault counts 22 misses: insertion and skew of ``clk_dsp`` and
``clk_afe`` in func and capture at three corners, less the skew of
``clk_afe`` at the fast corner, which at 0.071 ns stays under the tightened
0.08 ns. In release 1.0 it counted 24. In the transition fault only
``clk_dsp`` and ``clk_afe`` in shift mode at the fast corner stay under
0.04 ns.

Release 1.3
-----------

``make checks-fault THREADS=8`` ran on the build of ``release-1.3`` (commit
``78017a1``) after its ``make signoff``, beside its release run. Every fault
up to the control-net report's failed as required, with the outputs below,
and then the target stopped: the control-net report itself (``make
control-nets``, which its faults need) failed on the empty leaves kept for
spare cells, whose nets have no wire to extract. Commit ``bb83bec`` makes
the report pass over a net without loads, and on the same build (every flow
stage up to date at the new commit) ``make control-nets control-nets-fault
spare-reach-fault`` then passed, each fault failing as required.

=====================  ============================================  ==========================================================================
Check                  Fault                                         Output
=====================  ============================================  ==========================================================================
Scan shift             chain 3 cut at its middle flop                SCAN FAIL: 331 of 5000 bits wrong
Scan shift             two neighbours of chain 5 swapped             SCAN FAIL: 3 links differ from the chain list
Four-state             ``rst_afe_n`` left undriven                   FOURSTATE FAIL: unknown outputs in 9000 of 9000 clk_dsp cycles
Controller             dsp pulse gate joined to its clock            CONTROLLER FAIL: 14 count errors, 17443 clk_dsp and 0 clk_afe phase faults
Controller             afe count flop not read                       CONTROLLER FAIL: 2 count errors, 0 clk_dsp and 0 clk_afe phase faults
Clock tree             a tenth of the specification's limits         CLOCKS FAIL: 22 misses over the limits
Clock tree             a tenth of the clock-path transition limit    CLOCKS FAIL: 25 transition misses in clk_afe, clk_dsp, clk_ring, scan_clk
TopMetal2              two 6 um lines 2 um apart                     TM2 FAIL: 2 edge pairs of TopMetal2 lines closer than 5.0 um (TM2.bR)
LEF abstract           one signal pin moved by 2 um                  LEF FAIL: 1 items differ in build/checks/sonora_planted.lef
LEF against 1.2        the same moved pin                            LEF FAIL: 1 items differ from doc/sonora_release12.lef: pin afe_drv_amp[0]
Liberty models         slow model at the fast corner                 LIBERTY FAIL: func fast late, 1459 of 1783 items differ
Liberty models         fast early model with the early derate        LIBERTY FAIL: func fast early, 308 of 1783 items differ
Liberty models         late model as the early one, slow             LIBERTY FAIL: func slow early, 18 of 1783 items differ
Liberty models         early model as the late one, slow             LIBERTY FAIL: func slow late, 18 of 1783 items differ
Floorplan              lane 1's bank turned                          FAIL memory_orientation u_lane[1].u_bank.u_macro (R0, flush 1)
Floorplan              the busiest spare cluster dropped             FAIL spare_spread ... 270.7 um from the nearest of 56 clusters
Floorplan (new)        leaves near cluster 7 filled to eight loads   FAIL spare_leaves 3 of 57 clusters lack a leaf with room
Gate report (new)      a hold limit of 5 ns                          GATES FAIL: 32 gates with a negative enable slack, no enable path or hold
                                                                     under 5 ns on a crossing link
Report tests (new)     overrun bit without ``!register_free``        rpt_if: REPORT FAIL: same cycle, invalid, quiet set: report 2 taken as
                                                                     6300000000000000, 2300000000000000 expected (and four more cases)
Report tests (new)     ``u_rpt`` joined to the afe reset             sonora: REPORT FAIL: rst_afe_n: 1 valid reports sent while quiet was set
Gating tests (new)     a changed enable term                         GATING FAIL: ... rpt_data differs
Gating tests (new)     ``!rst_n`` left out of a gate's enable        GATING FAIL: mid-run resets: u_corr.u_wdata_gate holds a value other than
                                                                     its reset value
Gating tests (new)     a gate held open                              GATING FAIL: gate u_corr.u_measured_gate never opened or never closed
Load report (new)      a probe left unconnected                      LOADS FAIL: probe load_enable_610 is not driven in the netlist
Load report (new)      a report register that never loads            LOADS FAIL: the bench run +test=workload on the probed netlist did not pass
Power report (new)     a leaf buffer renamed                         POWER FAIL: 1 clock cells match no part: clk_dsp_regs_leaf_0
No-pen mutants (new)   an equivalent mutant                          MUTANTS FAIL: 0 of 1 killed, survived: overrun_without_to_waiting
Control nets (new)     an inverter pair hiding a leaf of nine loads  FAIL scan_en: 1 tree nets over the fanout of 8, worst fault_pair_1_net with
                                                                     9 loads
Control nets (new)     a single inverter                             FAIL scan_en: 3 sinks behind an odd number of inverters
Spare reach (new)      a reach of 1 um                               SPARE REACH FAIL: 57 of 57 clusters lack a leaf with room, and a flip-flop
                                                                     is out of reach
=====================  ============================================  ==========================================================================

Release 1.4
-----------

``make checks-fault THREADS=8`` ran on the build of ``release-1.4`` after its
sign-off and checks. At commit ``9011bc0`` every fault up to the power report
failed as required, and then the target stopped: the power report (``make
power-report``, which its fault needs) took an antenna diode on a clock net
(``ANTENNA_83``) for a register. Commit ``162abc1`` makes the report count a
diode as part of its net's load, and on the same build (every flow stage up
to date at the new commit) ``make checks-fault`` ran again from the start.
The outputs below are those of that second run.

=====================  ============================================  ==========================================================================
Check                  Fault                                         Output
=====================  ============================================  ==========================================================================
Scan shift             chain 3 cut at its middle flop                SCAN FAIL: 329 of 4929 bits wrong
Scan shift             two neighbours of chain 5 swapped             SCAN FAIL: 3 links differ from the chain list
Four-state             ``rst_afe_n`` left undriven                   FOURSTATE FAIL: unknown outputs in 9000 of 9000 clk_dsp cycles
Controller             dsp pulse gate joined to its clock            CONTROLLER FAIL: 12 count errors, 17665 clk_dsp and 0 clk_afe phase faults
Controller             afe count flop not read                       CONTROLLER FAIL: 2 count errors, 0 clk_dsp and 0 clk_afe phase faults
Clock tree             a tenth of the specification's limits         CLOCKS FAIL: 18 misses over the limits
Clock tree             a tenth of the clock-path transition limit    CLOCKS FAIL: 25 transition misses in clk_afe, clk_dsp, clk_ring, scan_clk
TopMetal2              two 6 um lines 2 um apart                     TM2 FAIL: 2 edge pairs of TopMetal2 lines closer than 5.0 um (TM2.bR)
LEF abstract           one signal pin moved by 2 um                  LEF FAIL: 1 items differ in build/checks/sonora_planted.lef
LEF against 1.2        the same moved pin                            LEF FAIL: 1 items differ from doc/sonora_release12.lef: pin afe_drv_amp[0]
Liberty models         slow model at the fast corner                 LIBERTY FAIL: func fast late, 1460 of 1783 items differ
Liberty models         fast early model with the early derate        LIBERTY FAIL: func fast early, 308 of 1783 items differ
Liberty models         late model as the early one, slow             LIBERTY FAIL: func slow early, 18 of 1783 items differ
Liberty models         early model as the late one, slow             LIBERTY FAIL: func slow late, 18 of 1783 items differ
Floorplan              leaves near a cluster filled to eight loads   FAIL spare_leaves 2 of 67 clusters lack a leaf with room
Floorplan              lane 1's bank turned                          FAIL memory_orientation u_lane[1].u_bank.u_macro (R0, flush 1)
Floorplan              the busiest spare cluster dropped             FAIL spare_spread ... 252.5 um from the nearest of 66 clusters
Gate report            a hold limit of 5 ns                          GATES FAIL: 32 gates with a negative enable slack, no enable path or hold
                                                                     under 5 ns on a crossing link
Report tests           overrun bit without ``!register_free``        rpt_if: REPORT FAIL: same cycle, invalid, quiet set: report 2 taken as
                                                                     6300000000000000, 2300000000000000 expected (and four more cases)
Report tests           ``u_rpt`` joined to the afe reset             sonora: REPORT FAIL: rst_afe_n: 1 valid reports sent while quiet was set
Gating tests           a changed enable term                         GATING FAIL: ... rpt_data differs
Gating tests           ``!rst_n`` left out of a gate's enable        GATING FAIL: mid-run resets: u_corr.u_wdata_gate holds a value other than
                                                                     its reset value
Gating tests           a gate held open                              GATING FAIL: gate u_corr.u_measured_gate never opened or never closed
Load report            a probe left unconnected                      LOADS FAIL: probe load_enable_659 is not driven in the netlist
Load report            a report register that never loads            LOADS FAIL: the bench run +test=workload on the probed netlist did not pass
Power report           a leaf buffer renamed                         POWER FAIL: 1 clock cells match no part: clk_dsp_regs_leaf_0
No-pen mutants         an equivalent mutant                          MUTANTS FAIL: 0 of 1 killed, survived: overrun_without_to_waiting
Lane test (new)        waiting carry left out of the accumulator     LANES FAIL: 1 2 3 4
Lane test (new)        low tap saturation without its carry term     LANES FAIL: 1 2 3 4 stages
Grades (new)           ``clk_afe`` as the grade divided by 3 in      GRADE FAIL: 160 MHz func: clk_afe period 18.867 ns, expected 18.75 ns
                       integers
Grades (new)           a grade of 150 MHz                            GRADE FAIL: 8 of 8 runs
Grade lock step (new)  a correlator queue that shifts every step     GATING FAIL: ... rpt_data differs
Lane schedule (new)    sets taken two cycles sooner                  SCHEDULE FAIL: cycle 318: word 15 read a third time before its write-back
Report lock step       ``rpt_ready`` taken a cycle late              RPT FAIL: after the edge at 319000: rpt_valid 1 ... release 1.3 gives 0
(new)
Noise access (new)     a ring read that does not wait                NOISE FAIL: offset -4: word 56 read as 0000000000000000, release 1.3
                                                                     reads 0000000000000079
Hand-off views (new)   the three views of one grade                  GRADE HANDOFF FAIL: 3 of 6 grade and mode views missing
=====================  ============================================  ==========================================================================

``make control-nets control-nets-fault spare-reach-fault`` passed on the same
build, each fault failing as required (a leaf of nine loads behind an
inverter pair, 3 sinks behind a single inverter, 67 of 67 clusters without a
leaf at a reach of 1 um).

Release 1.5
-----------

``make checks-fault THREADS=8`` ran at commit ``6806991`` on a copy of the
build of ``release-1.5`` (its ``build/flow`` and the 144 MHz sign-off's
folder), every flow stage up to date, in 29 minutes, and exited 0 with every
planted fault failing as required, the control-net and spare-reach faults
that ``spares.mk`` adds to the target among them. The outputs:

=====================  ============================================  ==========================================================================
Check                  Fault                                         Output
=====================  ============================================  ==========================================================================
Scan shift             chain 3 cut at its middle flop                SCAN FAIL: 329 of 4917 bits wrong
Scan shift             two neighbours of chain 5 swapped             SCAN FAIL: 3 links differ from the chain list
Four-state             ``rst_afe_n`` left undriven                   FOURSTATE FAIL: unknown outputs in 9000 of 9000 clk_dsp cycles
Controller             dsp pulse gate joined to its clock            CONTROLLER FAIL: 13 count errors, 17658 clk_dsp and 0 clk_afe phase faults
Controller             afe count flop not read                       CONTROLLER FAIL: 2 count errors, 0 clk_dsp and 0 clk_afe phase faults
Clock tree             a tenth of the specification's limits         CLOCKS FAIL: 24 misses over the limits
Clock tree             a tenth of the clock-path transition limit    CLOCKS FAIL: 25 transition misses in clk_afe, clk_dsp, clk_ring, scan_clk
TopMetal2              two 6 um lines 2 um apart                     TM2 FAIL: 2 edge pairs of TopMetal2 lines closer than 5.0 um (TM2.bR)
LEF abstract           one signal pin moved by 2 um                  LEF FAIL: 1 items differ in build/checks/sonora_planted.lef
LEF against 1.2        the same moved pin                            LEF FAIL: 1 items differ from doc/sonora_release12.lef: pin afe_drv_amp[0]
Liberty models         slow model at the fast corner                 LIBERTY FAIL: func fast late, 1458 of 1783 items differ
Liberty models         fast early model with the early derate        LIBERTY FAIL: func fast early, 308 of 1783 items differ
Liberty models         late model as the early one, slow             LIBERTY FAIL: func slow early, 18 of 1783 items differ
Liberty models         early model as the late one, slow             LIBERTY FAIL: func slow late, 18 of 1783 items differ
Floorplan              leaves near a cluster filled to eight loads   FAIL spare_leaves 3 of 67 clusters lack a leaf with room
Floorplan              lane 1's bank turned                          FAIL memory_orientation u_lane[1].u_bank.u_macro (R0, flush 1)
Floorplan              the busiest spare cluster dropped             FAIL spare_spread ... 234.8 um from the nearest of 66 clusters
Gate report            a hold limit of 5 ns                          GATES FAIL: 32 gates with a negative enable slack, no enable path or hold
                                                                     under 5 ns on a crossing link
Report tests           overrun bit without ``!register_free``        rpt_if: REPORT FAIL: same cycle, invalid, quiet set: report 2 taken as
                                                                     6300000000000000, 2300000000000000 expected (and four more cases)
Report tests           ``u_rpt`` joined to the afe reset             sonora: REPORT FAIL: rst_afe_n: 1 valid reports sent while quiet was set
Gating tests           a changed enable term                         GATING FAIL: ... rpt_data differs
Gating tests           ``!rst_n`` left out of a gate's enable        GATING FAIL: mid-run resets: u_corr.u_wdata_gate holds a value other than
                                                                     its reset value
Gating tests           a gate held open                              GATING FAIL: gate u_corr.u_measured_gate never opened or never closed
Load report            a probe left unconnected                      LOADS FAIL: probe load_enable_663 is not driven in the netlist
Load report            a report register that never loads            LOADS FAIL: the bench run +test=workload on the probed netlist did not pass
Power report           a leaf buffer renamed                         POWER FAIL: 1 clock cells match no part: clk_dsp_regs_leaf_0
No-pen mutants         an equivalent mutant                          MUTANTS FAIL: 0 of 1 killed, survived: overrun_without_to_waiting
Lane test              waiting carry left out of the accumulator     LANES FAIL: 1 2 3 4
Lane test              low tap saturation without its carry term     LANES FAIL: 1 2 3 4 stages
Grades                 ``clk_afe`` as the grade divided by 3 in      GRADE FAIL: 160 MHz func: clk_afe period 18.867 ns, expected 18.75 ns
                       integers
Grades                 a grade of 150 MHz                            GRADE FAIL: 8 of 8 runs
Grade lock step        a correlator queue that shifts every step     GATING FAIL: ... rpt_data differs
Lane schedule          sets taken two cycles sooner                  SCHEDULE FAIL: cycle 318: word 15 read a third time before its write-back
Report lock step       ``rpt_ready`` taken a cycle late              RPT FAIL: after the edge at 319000: rpt_valid 1 ... release 1.3 gives 0
Noise access           a ring read that does not wait                NOISE FAIL: offset -4: word 56 read as 0000000000000000, release 1.3
                                                                     reads 0000000000000079
Hand-off views         the three views of one grade                  GRADE HANDOFF FAIL: 3 of 6 grade and mode views missing
Ring reset (new)       release 1.4's ring node and table port, at    RINGRESET FAIL: table, 144 MHz: 16 of 42 reset moments lost noise word 0
                       its own request edges                         (and settings 7 of 48, epoch 24 of 32, the same at 160 MHz but settings
                                                                     4 of 48)
Ring reset (new)       release 1.4's ring node at the repaired       RINGRESET FAIL: table, 144 MHz: tbl_req rose at clk_ring edge 8 of the
                       design's request edges                        frame, the moments are placed for edge 9 (every part, both grades)
Latency record (new)   ``clean_valid`` a cycle late                  LATENCY FAIL: workload_6.944_3.0: baseline flag cleared: 2 of 2 outside 25
                                                                     to 25 (seen 26), and every other run
Control nets           an inverter pair on a scan enable leaf        FAIL scan_en: 1 tree nets over the fanout of 8, worst fault_pair_1_net
                                                                     with 9 loads
Control nets           a single inverter                             FAIL scan_en: 3 sinks behind an odd number of inverters
Spare reach            a reach of 1 um                               SPARE REACH FAIL: 67 of 67 clusters lack a leaf with room, and a flip-flop
                                                                     is out of reach
=====================  ============================================  ==========================================================================
