Timing models: early arrivals and shift mode
============================================

The models of release 1.0 held one clock-to-output table an arc, from the
late analysis, and only the functional mode. A chip's hold check against
the block's outputs then reads the late arrival, which is optimistic, and
the chip had no model of shift mode.

OpenSTA's ``write_timing_model`` cannot write early arrivals. Its model
maker fixes the analysis to max, and its clocked-output and
input-to-output arcs take only the max arrival; setup, hold and both
clock tree paths are written for both sides. Its only options are
``-scene``, ``-library_name`` and ``-cell_name``. So the hand-off step
now writes, one session a mode and corner:

- ``sonora_{slow,typ,fast}.lib`` and ``sonora_shift_{slow,fast}.lib``, the
  late models, by ``write_timing_model``;
- ``sonora_{slow,typ,fast}_early.lib`` and ``sonora_shift_{slow,fast}_early.lib``,
  the early models, by ``scripts/early_model.tcl``, which copies the late
  model and moves each delay table by the earliest minus the latest
  arrival of that arc in the layout.

The chip reads an early model as the corner's min library
(``read_liberty -min``). The views stage ahead of the ECO now writes only
the SPEF that the ECO reads, so the build holds one abstract and one pin
order, both of the signed-off layout.

Run ``models-1`` built these views from the release-1 layout. Without
derates the early arrivals lie at most 0.5, 0.2 and 0.4 ps before the late
ones in ``func`` (slow, typical, fast) and 4.8 and 2.3 ps in ``shift``
(slow, fast, at ``scan_out[0]``). That is the whole gap between the late
and the early model. The real spread between early and late is the 5%
derate, which neither model holds: a chip that does not derate the block
reads hold 37 to 73 ps optimistic at the fast corner in ``func`` and 31 to
84 ps in ``shift`` (Integration notes, section Timing models).

Check
-----

``make check-liberty`` compares each model, late and early, with the
block's own timing at its mode and corner: delays and checks within 3% or
10 ps, output slews within 10% or 10 ps, pin capacitance within 5% or
0.1 fF. Each input is now timed against each clock in turn (before, every
input took one clock, so ``scan_en`` in shift was launched on ``clk_afe``
and came out about 1,000 ns off). In ``models-1`` all ten models passed,
worst differences (model minus layout):

===========  ====================  ====================  ===========  ===========
Model        Clock to output       Input to output       Output slew  Capacitance
             (late / early)        (late / early)
===========  ====================  ====================  ===========  ===========
func slow    -0.9 / -0.9 ps        none                  +4.6 ps      +0.08 fF
func typ     -0.9 / -0.9 ps        none                  +3.3 ps      +0.09 fF
func fast    -0.9 / -0.9 ps        none                  +2.3 ps      +0.07 fF
shift slow   -0.9 / -0.9 ps        -0.4 / -0.3 ps        +4.6 ps      +0.08 fF
shift fast   -0.9 / -0.9 ps        -0.4 / -0.4 ps        +2.3 ps      +0.07 fF
===========  ====================  ====================  ===========  ===========

``make check-liberty-fault`` failed twice, as required: the slow model at
the fast corner (``LIBERTY FAIL: func fast late, 1456 of 1783 items
differ``), and a fast early model with the 5% early derate counted in
(``LIBERTY FAIL: func fast early, 308 of 1783 items differ``).

The models change no cell, so the figures of the layout (cells,
utilization, setup, hold, power, clock insertion and skew) are those of
``release-1`` for ``models-1``, and those of the Release 1.1 record for
release 1.1, where the same check passed on the new layout.

Not checked
-----------

- The tolerance of 3% or 10 ps was wider than the early-late gap, so the
  check showed that each model matches the layout but could not tell an
  early model from a late one. From release 1.2 times are held to 2 ps,
  and the late model handed over as the early one fails at the slow corner
  (run record Release 1.2). At the fast corner the gap (at most 1.4 ps)
  still lies within the tolerance.
- There is no capture-mode model and no shift model at the typical corner.
