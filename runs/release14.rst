Release 1.4
===========

Release 1.4 is the block's 160 MHz speed grade: release 1.3's function on a
new layout, built and closed at 160 MHz (``clk_dsp`` 6.25 ns, ``clk_afe``
18.75 ns) and signed off under the limits of both grades, 160 and 144 MHz,
so that chip integration keeps one GDS, abstract and pin order. The faster
panel product samples at 3.33 MS/s, and ``clk_dsp`` runs at 48 times that.
``clk_ring`` and ``scan_clk`` stay at 20 and 25 MHz.

Release 1.3's layout at 160 MHz
-------------------------------

Before any change, release 1.3's routed layout (run ``release-1.3``, built
at ``78017a1``) was timed with the 160 MHz constraints. The sign-off
extracted it (``signoff run signoff/sonora_160.toml --only timing``, run
``m14-1``), and the endpoint class report (``scripts/endpoint_classes.tcl``)
read that database and its SPEF in every mode at the slow corner for setup
and at the fast corner for hold. A class is a register, port or SRAM pin
with its bit, lane and channel indices taken out. The reports are in
``runs/release14_classes/``.

The sign-off's slack check counted 350 failing setup endpoints in
functional mode and 349 in capture mode, worst -0.453 ns. The class report
counts 358 and 357, since it also counts the setup checks at clock-gate
enables (one in functional mode). Shift mode at the slow corner and hold in
every mode at the fast corner have no failing endpoint. Functional mode:

================================================  ===================================  =========  ===========
From                                              To                                   Endpoints  Worst (ns)
================================================  ===================================  =========  ===========
lane ``product_q``                                lane ``acc_high_q``                  5          -0.453
lane channel ``tap``                              lane bank ``write_data``             120        -0.445
lane ``sum_q``                                    lane ``product_q``                   7          -0.435
noise estimator ``power``                         ``table_wdata``                      63         -0.432
port ``rpt_ready``                                ``u_rpt.waiting_data``               50         -0.381
lane ``carry_q``                                  lane ``product_q``                   6          -0.332
lane ``sample``                                   ``lane_clean``                       11         -0.290
reset synchronizer ``released_n``                 noise estimator's gate enable        1          -0.290
port ``rpt_ready``                                ``u_rpt.rpt_data``                   35         -0.256
noise ``magnitude``                               ``partial_cross``                    2          -0.244
centroid ``left``                                 ``pen_y``, ``pen_x``                 2          -0.238
correlator ``base_valid``                         ``magnitude_i``                      4          -0.219
lane ``acc_high_q``                               ``lane_clean``                       32         -0.211
noise ``magnitude``                               ``partial_low``, ``partial_high``    2          -0.200
noise ``square``                                  ``power``                            1          -0.167
lane ``acc_carry_q``                              ``lane_clean``                       7          -0.164
centroid divider ``set_divisor``                  ``remainder``                        7          -0.160
noise integrator ``operand_trig``                 ``product_high``, ``product_low``    3          -0.159
================================================  ===================================  =========  ===========

Capture mode has the same classes but the gate enable. The SRAM read stages
pass, but narrowly: the baseline SRAM's worst ``DOUT`` path has +0.009 ns,
the noise table's +0.021 ns, the lane banks' +0.049 ns and the amplitude
buffer's +0.099 ns, and 136 of the ``DOUT`` endpoints have less than
+0.2 ns (``release13_func_slow_setup_below_0p2.txt``).

Three kinds of cause show in the paths. The lane's update add, the
accumulate, the final add of the multiplier, the error and the noise
estimator's table update are carry chains of 4 to 4.9 ns of logic at this
corner, over the 4.4 ns that a stage may take at 160 MHz (Floorplan and
clocking, section Budgets), so they are fixed in the RTL. The report
interface's ``rpt_ready`` path spends 0.6 ns in a hold delay cell on the
port's own net and 0.9 ns in two ``sg13g2_buf_1`` levels that fan it out to
about 130 registers across the 380 um of the report pins, so its fanout is
designed. The SRAM read stages are set by the macros' 5.25 to 5.39 ns clock
to ``DOUT``, so the tree clocks the SRAMs early.

Power budget
------------

The 144 MHz configuration keeps a power goal of 36.0 mW on the workload,
against release 1.3's 33.31 mW (run ``release-1.3``). We budgeted the
changes before building the layout, from release 1.3's figures by group and
from the synthesized netlists of release 1.3 (``78017a1``) and of the first
release 1.4 sources (trial ``r14-trial-2``). The register figure is the load
report's 4.5 uW for a flip-flop on a free-running clock at 144 MHz, which
overstates the gated ones.

==============================================  ========  =================================================
Change                                          mW        Basis
==============================================  ========  =================================================
Clock tree of the same stages for gated and     +0.08     new tree on release 1.3's placement at 144 MHz,
ungated sinks, SRAMs early                                7.51 against 7.43 mW in the clock network
71 more flip-flops (lanes 32, noise estimator   +0.32     4.5 uW each, as if ungated
26, report interface 8, correlator 4,
centroid 1)
768 more cells at synthesis (29,646 against     +0.20     release 1.3's combinational group is 3.65 mW for
28,878), mostly the lanes' prefix adders                  28,878 cells, and the lanes toggle most
Timing repair and hold buffers at 160 MHz       +0.60     an allowance, since repair sizes the long paths up
Spare clusters for the 172 um reach             +0.01     three more clusters, tied off (leakage only)
No added lane stage (48 cycles a set, lanes     0         the schedule of one set is unchanged
busy 42 of them)
Total                                           +1.21     about 34.5 mW, 1.5 mW inside the goal
==============================================  ========  =================================================

A register after the final add of every lane would have cost about 1.2 mW
and two more busy lane cycles about 0.4 mW, which is why the lane's long
paths are cut inside the existing stages.
