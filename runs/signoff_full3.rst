Whole sign-offs after the clock and electrical work
====================================================

``signoff-3`` is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a
fresh clone of commit ``ca4d329`` with an empty build folder, as one
command: synthesis to the signed-off GDS in 29 minutes (route 9, ECO 12),
the hand-off views, the whole ``signoff run signoff/sonora.toml`` (22
minutes, DRC the longest) and the project's own checks. The clone lay
outside the project's work folder, so the lock check found nothing to
compare and stood as not applicable. The verdict was SIGNOFF FAIL with 26
checks passed, failing ``slack`` (15 endpoints, worst -0.053 ns at the slow
corner, ``u_lane[0]`` step to bank write data) and ``electrical``
(``u_noise.u_table.u_macro/A_DOUT[48]`` 68.4 fF against 64 fF). Every own
check passed. Its worst paths are in ``signoff3_paths.rst``.

Both misses came from the ECO reading the nominal SPEF, while the sign-off
scales capacitance by 1.12 at the slow corner (``electrical.rst``). Commit
``5a324cd`` changed only ``flow/eco.tcl``. ``signoff-4`` is ``make signoff``
from a clone of that commit whose build folder was a copy of
``signoff-3``'s: every stage up to the views was up to date by its inputs'
hashes, and the ECO, the final database, the GDS and the views ran again.
It passed every electrical and slack item and failed only because the
pending list still named the closed electrical rows. We stopped it during
DRC, emptied the list (commit ``fca4927``) and ran ``signoff-5``: ``make
signoff`` from a clone of ``fca4927`` inside the work folder, on a copy of
``signoff-4``'s build. Every flow stage was up to date, so it ran the whole
sign-off and the own checks on ``signoff-4``'s layout.

``signoff-5`` gave SIGNOFF PASS:

::

    SIGNOFF PASS sonora: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: ... cell_area_um2=7.5859e+05 wire_length_um=1.9448e+06 power_mw=43.91
      setup_slack_ns=0.012836 hold_slack_ns=0.050267 timed_endpoints=59481

The lock, DRC (main and extra rules), LVS (12 of 12), routing, antennas,
the grid, IR drop (0.12%, 1.31 mV), power (43.9 mW on the workload, 12.9 mW
of it clock), equivalence, the RTL match, gate simulation, bench, coverage
and mutants all passed. ``record`` wrote the figures to ``runs/signoff.csv``.

Timing
------

Worst setup and hold slack of ``signoff-5``, in ns, over every path group,
with 5% derates and the specification's uncertainty:

=========  ==============  ==========  =========
Mode       Corner          Setup       Hold
=========  ==============  ==========  =========
func       slow            +0.013      +0.182
func       typical         +1.481      +0.098
func       fast            +2.259      +0.050
capture    slow            +0.013      +0.182
capture    typical         +1.481      +0.098
capture    fast            +2.259      +0.050
shift      slow            +0.935      +0.142
shift      typical         +3.207      +0.098
shift      fast            +4.468      +0.050
=========  ==============  ==========  =========

The worst setup path at the slow corner runs from ``u_noise.power[1]_reg``
to ``u_noise.table_wdata[55]_reg``, and the worst hold path at the fast
corner from ``u_cent.buffer_addr[6]_reg`` into the amplitude SRAM. Every
mode and corner's worst path is in ``signoff5_paths.rst``. Setup at the
slow corner has only 13 ps to spare.

Clocks
------

Insertion delay and skew from the own clock tree check on the signed-off
layout, extracted, with capacitance scaled as the sign-off scales it (limits
2.7 ns insertion for both, skew 0.6 ns ``clk_dsp`` and 0.8 ns ``clk_afe``):

=========  ======  ===========  ==============  =========
Mode       Corner  Clock        Insertion (ns)  Skew (ns)
=========  ======  ===========  ==============  =========
func       slow    ``clk_dsp``  2.183           0.232
func       slow    ``clk_afe``  1.383           0.172
func       fast    ``clk_dsp``  0.997           0.160
func       fast    ``clk_afe``  0.586           0.080
capture    slow    ``clk_dsp``  2.183           0.232
capture    slow    ``clk_afe``  1.383           0.172
capture    fast    ``clk_dsp``  0.997           0.160
capture    fast    ``clk_afe``  0.586           0.080
=========  ======  ===========  ==============  =========

The latency of every ``clk_dsp`` branch before (``signoff-2``) and after is
in ``clock_branches.rst``.

Own checks
----------

``make checks`` on ``signoff-5``'s layout and netlist:

==================  ======  ===================================================================
Check               Result  Figures
==================  ======  ===================================================================
Scan shift          pass    8 chains of 403 to 1,263 flops, 5,001 bits compared
Four-state          pass    synthesized and routed netlists, no unknown output in 9,000 cycles
Controller          pass    6 captures at both pulse counts, each in its own domain only, clean entry and exit
Clock tree          pass    the figures above, in func and capture at both corners
TopMetal2           pass    no TopMetal2 shape
==================  ======  ===================================================================

``make checks-fault`` was not run as one target. Each check's fault option
was seen to fail on the placed netlist of the revised design
(``controller.rst``) and, for the clock tree and TopMetal2 checks, in
earlier runs.

Still open
----------

Nothing is pending. These are weak points rather than misses:

- Setup at the slow corner has 13 ps to spare, in the noise estimator's
  table write path.
- The signed-off layout comes from a ``make signoff`` that reused
  ``signoff-3``'s clean build up to the views, as described above. We took
  a fresh run at the same commit and thread count to repeat those stages.
  That did not hold: synthesis named cells differently on every run, and a
  fresh build (``rel-a``) gave another layout (``release1.rst``).
- The hand-off Liberty models are written but not checked against the
  block's own timing, and the SPEF uses the kit's nominal rules.
- The bank clock antenna seen in ``elec-1`` was not fixed at its cause; it
  went away with the rebuilt clock tree.
