Hand-off views and their checks
===============================

Until this work ``make handoff`` ran the same script as the views that the
ECO reads (``flow/views.tcl``) on the signed-off database, and nothing
compared its output with the block. It now has its own script
(``flow/handoff.tcl``), one OpenROAD session a step, and two checks of our
own read the views back: ``scripts/lef_check.py`` and
``scripts/liberty_check.tcl``. All figures below were taken on the
``signoff-5`` layout (build folder of that run, views rebuilt) unless a run
is named.

Abstract
--------

``write_abstract_lef -bloat_occupied_layers`` puts an obstruction over the
whole block on every layer it finds shapes on, TopMetal1 included. The
chip's grid lands on our TopMetal1 straps from TopMetal2, so the script now
drops every obstruction above Metal5 and leaves TopMetal1 to the supply
pins. The LEF check compares the abstract with the database and the GDS:

::

    LEF FAIL: 1 items differ in .../signoff-5/handoff/sonora.lef
      OBS on TopMetal1, where only Metal1 to Metal5 may be obstructed
    LEF PASS: build/flow/handoff/sonora.lef matches the database and the GDS: outline 1899.45 x 1266.3 um,
      312 signal pins, 2 supplies on 42 TopMetal1 straps (126 rectangles), OBS on 5 layers Metal1 to Metal5

With ``--plant`` it moves one pin by 2 um in a copy and must fail
(``check-lef-fault``). Copies with a changed layer, a flipped direction, a
missing pin, a missing strap, no obstruction on Metal3, one on TopMetal2,
or a size off by 1 nm failed as well, and so did GDS copies with a moved
pin or label.

Timing models
-------------

The model check times the routed block at one corner, one session a
corner, and compares every port arc of that corner's model with it:
setup and hold of each input, clock-to-output of each output at the SDC's
load, the clock tree's minimum and maximum, and each port's capacitance
(cell pins plus extracted wire). The tolerance is 3% or 10 ps for times and
5% or 0.1 fF for capacitance, set by the model's own table interpolation and
print precision.

The first models failed it in three ways:

======================================  ======================================  ===============================
Model                                   Check                                   Cause
======================================  ======================================  ===============================
slow, from ``views.tcl`` (signoff-5)    1,151 items differ, port capacitance    extracted in the session but
                                        0 fF, ``clk_dsp`` tree 1.530 ns          never loaded for timing
                                        against 2.079 ns
fast, from ``views.tcl`` (signoff-5)    666 differ, capacitance 12% high        nominal SPEF at every corner
all three, scaled SPEF a corner         308 clock-to-output arcs late by        ``write_timing_model`` adds its
                                        41-53 ps (fast), 61-85 ps (typical),    load index to the SDC's
                                        99-133 ps (slow)                        ``set_load``
======================================  ======================================  ===============================

``flow/handoff.tcl`` now extracts once, writes one SPEF a corner with the
capacitance scaled as the sign-off scales it (1.12, 1, 0.88), and writes
each model from its own corner's SPEF with the functional SDC read without
``set_load`` and with ``set_drive 0`` on the inputs. All three models pass:

::

    LIBERTY PASS: corner slow, 851 arcs and 312 pin capacitances within 3% or 10 ps, capacitance 5% or 0.1 fF
    LIBERTY PASS: corner typ, 851 arcs and 312 pin capacitances within 3% or 10 ps, capacitance 5% or 0.1 fF
    LIBERTY PASS: corner fast, 851 arcs and 312 pin capacitances within 3% or 10 ps, capacitance 5% or 0.1 fF
    LIBERTY FAIL: corner fast, 1148 arcs differ (852 timing, 296 capacitance) in build/flow/handoff/sonora_slow.lib

The last line is ``check-liberty-fault``, the slow model checked at the fast
corner. The models carry one clock-to-output table an arc, from the late
analysis, so the early arrival at the outputs is neither in them nor
checked. Output slews are not compared.

Pin order
---------

The pin order lists each port's direction, edge, layer, centre and its clock
in functional and shift mode, from the resolved SDC of each mode. It is
committed as ``doc/sonora_pins.txt``, and the sign-off's ``rebuilt`` check
compares it with the one each build writes.
