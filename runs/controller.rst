Clock controller
================

The clock tree check of ``signoff-2`` measured 3.03 ns of ``clk_dsp``
insertion in capture against 2.58 ns in functional mode. The old controller
let the functional clock through the mux ``u_bypass`` alone, while capture
took the buffer in front of the pulse gate, the gate, ``u_switch`` and then
``u_bypass``. The revised controller has no mux. Its pulse gate is held open
while ``tst_mode`` is 0, so functional and capture clocks pass the same two
cells (``u_pulse_gate``, ``u_switch``), and the controller flops sit on a
buffer of their own at the pin.

The revised controller and the tree plan were reviewed before the RTL
changed, by simulation of the controller alone with the kit's cell models
and by static timing of a mapping of it. The findings (C1 to C14) and their
outcome are in the design review, section Revised clock controller. Two of
them changed the RTL: a trigger is armed by each shift, so a second trigger
edge or one right after reset gives no pulse (C5, C8). Three became rules of
the programming note (C2 to C4).

Runs on the revised RTL
-----------------------

===========================================  ====================================================  ==================
Check                                        Result                                                Run
===========================================  ====================================================  ==================
Bench, coverage, mutants                     18 of 18, 99.3% lines, 98.8% branches, 29 of 30       ``ctl-function``
                                             and 17 of 20 caught, no survivor in ``occ``
Controller check, placed netlist             pass at both pulse counts in both domains, no pulse   ``ctl-placed``
                                             from an unarmed or a second trigger
Controller check, planted faults             both fail as they should                              ``ctl-placed``
Scan shift, placed netlist                   pass, 8 chains, 5,001 bits                            ``ctl-placed``
Four-state, synthesized and placed netlist   pass                                                  ``ctl-placed``
===========================================  ====================================================  ==================

``ctl-placed`` is the placed database of the first flow run on the revised
RTL, written out as a netlist. The same checks on the signed-off layout are
in ``signoff_full3.rst``.

The gate latch's timing window at a ``tst_mode`` change (C3) cannot be
simulated with the kit's models, which carry no timing, and stays a rule of
the programming note.
