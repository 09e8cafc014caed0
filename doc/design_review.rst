Design review
=============

The plan of the block was reviewed before any design work, against the
requirements alone. Each finding came with a concrete case that fails, and
all findings of the first two reviews have been fixed. The tables below give the case, its severity, the fix
as the specification and the floorplan now state it, and what covers it.

A finding is serious when the block would give wrong results or miss closure
in ordinary use, and minor when the failure needs an unusual case or only loses
a check. Testbench runs are named by their plusarg (``test=edges``), sign-off
checks by their name in the sign-off command (``crossings``). Where a check
outside the testbench has not been run on the design yet, or does not exist
yet, the row says so. Results are recorded with the runs.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The sequencer labelled each set with the group and window it was
       driving at that moment, but the front end returns a set at least one
       tick later. With a latency of one set, the first set after a group
       change carried group g's coils under group g+1's label. The lanes then
       adapted g+1's taps with g's samples, and the first listen set still
       held the drive.
     - serious
     - The sequencer keeps the tags of the last four ticks and writes each set
       with the tag from ``AFE_LAT`` ticks earlier (0 to 3, reset value 1).
     - ``test=workload`` (latency 1) and ``test=latency2`` (latency 2), with
       the bench's front end delaying by the same amount
   * - R2
     - Each FIFO side was reset by the reset of its domain only. A dsp reset with both
       pointers at 6 left the write pointer at 6 and the read pointer at 0. The
       read side then saw seven sets in a four-entry FIFO and replayed old
       entries. An afe reset alone failed the other way round.
     - serious
     - A reset of either domain clears both pointers and both synchronized
       copies through a clear handshake, each side in its own clock. Sets in
       the FIFO at the reset are lost and show as a gap in the tags. Sets that
       arrive while the dsp side is in reset or clearing are discarded and
       counted.
     - ``test=reset_dsp``, ``test=reset_afe`` and ``test=reset_all`` (resets
       in mid-traffic, at each pointer value, tag index and set counters
       checked), ``crossings`` (passed in ``signoff-1`` and ``signoff-2``)
   * - R3
     - No memory was initialized. The kit model starts unknown. The first
       set of each group read unknown taps and wrote them back, and the LMS
       loop never recovered. In silicon, random taps would make the first
       scans report noise as a pen.
     - serious
     - After ``rst_dsp_n`` is released the lane controller writes zero to all
       256 words of the four tap banks, the noise table and the amplitude buffer,
       in parallel with the gates held open, before it accepts a set. The
       baseline table is left as it is and its valid flags are cleared.
     - ``test=reset_dsp`` (first scan after reset against the model from zero
       taps), four-state simulation (passed on the synthesized and routed netlists of ``signoff-1`` and ``signoff-2``)
   * - R4
     - A scan cut short by a reset, or missing a set, was still reported. An
       afe reset in group 9 restarts at group 0, and the centroid then reported
       from a half whose Y coils 80 to 127 were two scans old. A calibration
       scan left the reported half stale.
     - serious
     - A half is complete only if all sets from the scan start to the end of
       group 15's listen window arrived in order, none stopped, none after a
       discard and no dsp reset in between. An incomplete half or a
       calibration scan gives a report with ``valid`` clear.
     - ``test=reset_afe`` and ``test=reset_dsp`` (reset mid-scan),
       ``test=calibrate``, ``valid`` compared with the model
   * - R5
     - Settings reached the afe domain unsynchronized and acted at once. A
       drive frequency change during group 5's burst drove half a burst off
       resonance while the tags switched baselines mid-group, and a 16-bit NCO
       increment could be sampled half old and half new.
     - serious
     - Settings cross by a four-phase handshake into the sequencer's shadow
       copy, which is loaded only at a scan start. The settings the dsp side
       uses (``mu``, ``freq_sel``, ``calibrate``) travel in each set's tag, so
       both domains change on the same set.
     - ``test=ring`` (settings written at random points of a scan, new values
       seen from the next scan on), ``crossings`` (passed in ``signoff-1`` and ``signoff-2``)
   * - R6
     - In test mode each domain took its reset from its port, but the
       front end and the ring do not drive their resets during chip test. A
       front end holding ``rst_afe_n`` low would clear chain 6 for the whole
       shift.
     - serious
     - With ``tst_mode`` at 1 every domain's reset comes from ``rst_dsp_n``,
       forced inactive while ``scan_en`` is 1.
     - ``test=scan`` (test mode on the RTL with ``rst_afe_n`` and
       ``rst_ring_n`` held low: the ring still answers on ``scan_clk``), and
       the scan shift simulation through all eight chains with both resets
       held low (passed on the routed netlists of ``signoff-1`` and ``signoff-2``)
   * - R7
     - The middle row needed 702.83 + 400 + 702.83 = 1,805.7 um of a
       1,809.7 um wide core, which left 4 um for all keep-outs. Ring pins at
       mid-height sat behind the banks.
     - serious
     - Banks flush with the west and east core edges, 40 um kept clear at each
       bank's inner end and a centre column of at least 320 um. Ring pins on
       the north part of the west and east edges.
     - Size checks in the floorplan script, floorplan check
       (``scripts/check_floorplan.tcl``) in CI, ``placement`` and
       ``routing`` (all passed in ``signoff-1`` and ``signoff-2``)

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R8
     - The noise estimator's gate shut on the first burst set while its
       window-end update was still due, and a ring read of the noise table
       during a burst waited up to 576 cycles.
     - minor
     - The gate is open in idle windows, while a window-end update or a ring
       access is pending, and during the memory clear.
     - ``test=ring`` (noise table read during a burst ends within 40
       ``clk_dsp`` cycles plus two synchronizer delays each way)
   * - R9
     - Interpolation neighbours crossed the axis ends (coil 63 took Y coil 64,
       coil 127 carried into the half bit) and a flat top divided by zero.
     - minor
     - A neighbour beyond an axis end is taken as zero (refined by S1 below),
       the offset is limited to half a coil, and a divisor that is not
       positive reports no pen.
     - ``test=edges`` (pen at both ends of each axis, and flat tops)
   * - R10
     - A newer report replaced the one in the output register while
       ``rpt_valid`` was high. An MCU with a registered ``rpt_ready`` then
       took the wrong report.
     - minor
     - ``rpt_data`` is held while ``rpt_valid`` is high and ``rpt_ready``
       low. A newer report waits in a second register, replaces an older
       waiting one, and carries ``overrun``.
     - ``test=report`` (random ``rpt_ready``, stability assertion)
   * - R11
     - With ``N_LANES`` at 5 the bank word rule named coils of the next group.
     - minor
     - The plan defines five lanes as pairs on lanes 0 to 2 and channels 6
       and 7 alone on lanes 3 and 4. Four lanes are in use, and the
       specification describes only those.
     - ``test=workload`` at the lane count in use
   * - R12
     - A pulse-count register loaded only through the chain has D equal to Q
       in the RTL, so synthesis folds it away and only one pulse count can be
       programmed.
     - minor
     - ``u_count_flop`` is a kit scan flip-flop (``sg13g2_sdfrbpq_1``)
       instantiated in the controller.
     - Controller check at both pulse counts on the scan-inserted netlist
       (``scripts/controller_check.tcl``, passed on the routed netlist in
       ``signoff-1``), and ``test=scan`` on the RTL
   * - R13
     - The controllers' switch enable flip-flops could be stitched into a
       chain and turn ``scan_clk`` off mid-shift, and their raw-clock
       flip-flops had no clock in shift mode.
     - minor
     - The controllers' own flip-flops (eight in each since the revised
       controller) stay out of the chains and are listed in the
       specification. ``clk_dsp`` and ``clk_afe`` are defined at
       their pins in shift mode.
     - ``constrained`` in shift mode and scan shift simulation (neither
       run yet)
   * - R14
     - 16-bit noise bins wrapped on the second addition, and a wrapped bin could
       read as quiet.
     - minor
     - Bins add with saturation and are cleared when read.
     - ``test=noise`` (a loud run saturates a bin and the read clears it)
   * - R15
     - An asynchronous reset can cut an SRAM write short and leave a wrong
       baseline.
     - minor
     - SRAM address, data and enable flip-flops are reset synchronously. A dsp
       reset also clears both baseline valid flags, so a cut write is not used
       before the next calibration.
     - ``test=reset_dsp`` (a dsp reset in each cycle of a calibration
       write)
   * - R16
     - ``scan_en`` was held constant in all modes, and its 16 ns budget was
       never timed.
     - minor
     - ``scan_en`` is left free in shift mode and timed at 16 ns against
       ``scan_clk``.
     - ``sdc`` and ``constrained`` in shift mode (passed in ``signoff-1`` and ``signoff-2``)
   * - R17
     - A 16x12 multiply alone takes 4.0 to 5.3 ns at the slow corner, against
       4.5 ns of logic and wire in a stage.
     - minor
     - Three stages per multiply-accumulate of the filter and two for the
       update multiply.
     - Placed timing at the slow corner (``place-4``: -0.049 ns on
       ``clk_dsp``) and ``slack`` (met in every mode and corner in
       ``signoff-2``)
   * - R18
     - IR drop was planned at the typical corner while the targets are set at
       the slow corner.
     - minor
     - Power and IR drop are taken at ``slow_1p08V_125C`` in the
       specification's limits.
     - ``ir`` (passed in ``signoff-2``: 0.13% at the slow corner)

Second review
-------------

A later review of the plan found five more cases. Their fixes are in the
specification, and three of them refine fixes of the first review (S1 refines
R9, S2 refines R2 and S3 refines R5).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - With the end coil's value standing in for the missing neighbour,
       a pen between coils 0 and 1 (``C = 1000``, ``R = 900``) gives
       ``num = -100`` and ``den = 200``, so the offset is clamped to -0.5
       coil. Positions near an axis end were all pushed outwards.
     - serious
     - A missing neighbour is taken as zero. The same pen then gives +0.41
       coil.
     - ``test=edges``
   * - S2
     - A reset of one domain changed the FIFO pointers and synchronized copies
       of the other domain asynchronously, while that domain was running. An
       afe reset could clear the dsp side's copy of the write pointer in the
       middle of a ``clk_dsp`` cycle and leave the read side with a torn
       value.
     - serious
     - Each side clears its pointer and its copy of the far pointer in its
       own clock, on a request from the reset side that is held until
       acknowledged. The reset side transfers nothing until the acknowledge
       has fallen.
     - ``test=reset_afe``, ``test=reset_dsp``
   * - S3
     - After a reset of the afe or the dsp domain alone, the two sides ran
       with different settings. After an afe reset, for example, the sequencer
       drove at the reset frequency while the dsp side still used the
       programmed one to pick its baselines.
     - serious
     - The settings the dsp side needs travel in each set's tag. An afe or
       ring reset invalidates the sequencer's shadow copy, the ring node then
       resends all settings, and the sequencer starts no scan without valid
       settings.
     - ``test=reset_afe``, ``test=reset_ring``, ``test=latency2``
   * - S4
     - A baseline that was never measured, or whose calibration failed, still
       gave valid reports.
     - serious
     - Each drive frequency has a baseline valid flag. It is cleared by a dsp
       reset and at the start of a calibration scan, and set only at the end
       of a complete one. Reports at a frequency whose flag is clear are
       invalid.
     - ``test=calibrate``
   * - S5
     - The correlator integrates against the drive phase, but the tag did not
       carry it.
     - serious
     - The NCO restarts at phase zero at each burst and the tag carries its
       phase. The bench's front end makes the coil samples from the block's
       drive outputs, and a wrong phase shows in the reports.
     - ``test=workload``

Revised clock controller
------------------------

The controller was changed so that the functional clock and the capture
pulses take the same cells (``u_pulse_gate`` and ``u_switch``), and the
functional bypass multiplexer was removed. This changes the clocking of the
plan, so the revised controller was reviewed in the same way, by simulation
of the controller alone (RTL and a gate-level mapping, with the kit's models)
and by static timing of that mapping. Severity "none" marks a case that was
worked through and holds.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - No.
     - Failing case
     - Severity
     - Outcome
     - Covered by
   * - C1
     - The controller check read the clock at ``u_bypass``, which no longer
       exists, so it could not run.
     - minor
     - Fixed in the check, which now reads ``u_switch``.
     - Controller check, passed on the placed netlist of the revised design
   * - C2
     - ``tst_mode`` changed while ``scan_en`` is 1 and ``scan_clk`` runs. The
       two gates are not interlocked, so scan and functional pulses merge
       (20 ns high phases, 2.48 ns low phases) or come 0.034 ns apart.
     - minor
     - Rule in the programming note. ``tst_mode`` changes only with
       ``scan_clk`` stopped low, ``scan_en`` at 0 and all resets low.
     - Controller check, which now enters and leaves test mode in this way
   * - C3
     - ``tst_mode`` changed with the functional clock running. No short pulse
       appeared in 100 simulated switches (the bypass multiplexer cut 50 of
       100), but a change inside the pulse gate latch's setup and hold
       window of about 0.06 ns can still shorten a pulse.
     - minor
     - Rule in the programming note, as C2, so that a short pulse reaches
       only flip-flops in reset. The same holds for ``ring_clk_mux``.
     - Not simulated, because the kit's models carry no timing. Entry and
       exit in the controller check show no short pulse without delays.
   * - C4
     - Power-up with ``tst_mode`` and ``scan_en`` at 1 and no reset pulse.
       The pulse counter stays unknown and the root clock goes unknown in
       every ``clk_dsp`` cycle.
     - minor
     - Rule in the programming note: after power-up in test mode,
       ``rst_dsp_n`` is pulsed low with ``scan_en`` at 0.
     - Scan shift simulation, which starts with that pulse
   * - C5
     - A trigger that rises twice in one capture reloads the counter, so 4
       pulses arrive for a programmed 2.
     - minor
     - Fixed in the RTL. ``trigger_armed`` is set by a shift and cleared by
       the accepted edge, so a shift allows one capture.
     - ``test=scan`` (a bouncing afe trigger and a trigger before the first
       shift) and the controller check (a bouncing trigger in each domain)
   * - C6
     - The functional path now has a gate and an OR instead of one
       multiplexer, which adds about 0.09 ns at the slow corner. With the
       tree of the last sign-off that leaves little of the 2.7 ns insertion
       limit.
     - serious
     - Fixed by the tree below ``u_switch``, which is now built by our own
       script with matched branches. Insertion is 2.18 ns (``signoff-5``) at the slow
       corner in both modes.
     - Clock tree check of ``signoff-5``
   * - C7
     - The controller flip-flops sit on the raw clock ahead of the tree, and
       the skew figures left them out without saying so.
     - minor
     - The specification now states the exclusion and its reason (section
       Clock controllers).
     - Clock tree check, which measures from ``u_switch/X``
   * - C8
     - In test mode the controller flip-flops leave reset asynchronously when
       ``scan_en`` rises. With the trigger already high, the trigger
       synchronizer could resolve a cycle before the ``scan_en`` synchronizer
       and load the counter during a shift.
     - minor
     - Fixed in the RTL by ``trigger_armed``. A reset leaves the controller
       unarmed, and it is armed only once the synchronized ``scan_en`` is 1,
       which then blocks the load.
     - Argued from the RTL. A resolution race cannot be shown in a
       simulation without delays.
   * - C9
     - ``scan_en`` raised 20 ns after the trigger, before the pulses are
       over. Both pulses still arrive, with ``scan_en`` at 1.
     - none
     - Holds by the 250 ns wait in the programming note.
     - Controller check (250 ns wait)
   * - C10
     - Shift to capture and back with ``scan_clk`` stopped low.
     - none
     - Holds. Exactly 1 or 2 full pulses, none in the other domain.
     - Controller check at both pulse counts
   * - C11
     - Case analysis and clock-gating checks in the three modes.
     - none
     - Holds. Only the mode's clock reaches the sinks, and both gate checks
       have positive slack.
     - ``sdc``, ``constrained`` and ``slack`` in every mode of ``signoff-5``
   * - C12
     - Power-up and reset in functional mode.
     - none
     - Holds. The pulse gate is open whenever ``tst_mode`` is 0, whatever
       the controller flip-flops hold, so the reset synchronizers release.
     - Four-state simulation, passed on the synthesized and the placed
       netlist of the revised design
   * - C13
     - A trigger during a shift, or 5 ns after ``scan_en`` falls, and the
       other domain during a capture.
     - none
     - Holds. A trigger during a shift gives no pulse, and the other domain
       never pulses.
     - Controller check and ``test=scan``
   * - C14
     - Requirement 6 asks for the controller before any buffering, and the
       controller flip-flops now hang on a buffer at the pin.
     - none
     - Holds. The buffer is a second load on the pin, not a stage in front
       of the tree, and the specification says so.
     - Argued from the clock tree stage, which places the buffer

Change review: release 1.2
--------------------------

Release 1.2 drops repeated no-pen reports (specification, section Reports)
and is made in metal on release 1.1 with spare cells. The change request was
reviewed against the requirements before it was filed (E1 to E5). The RTL
change and the new specification text were then reviewed again at their
limits before the layout work (F1 to F9), by cycle-level simulation of the
report interface alone against a reference written from the specification
text, with 16 hand mutants of the new logic. The table gives each finding
with its outcome and what covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - No.
     - Failing case
     - Severity
     - Outcome
     - Covered by
   * - E1
     - The one no-pen report after a pen waits, and an invalid report
       replaces it with ``overrun``. A state that only says "sent" then drops
       every later no-pen report, and the MCU keeps a pen that has gone. A
       ``clk_dsp`` reset did the same.
     - serious
     - Fixed in the request. Quiet is set by a queued no-pen report and
       cleared by a pen report, by an overrun that a no-pen report did not
       cause, and by ``rst_dsp_n``.
     - ``test=report`` (an invalid report overruns a waiting no-pen report,
       and the next one is sent), ``test=reset_dsp`` (reset with quiet set,
       with two reports waiting and after a pen report was taken); mutants
       of the overrun term and the reset value
   * - E2
     - The new flip-flop needs a leaf of the ``clk_dsp``, reset and
       ``scan_en`` trees, and almost every leaf already drives eight loads.
     - serious
     - The clock leaf beside the cluster drove three loads. The reset and
       scan enable leaves were split with the cluster's buffer and inverter
       pair (run record Release 1.2).
     - ``electrical``, ``slack`` and ``clocks`` of the change's sign-off, own
       clock check
   * - E3
     - Release 1.1's own checks reject a spare on a chain or off its ties.
     - serious
     - The scan and floorplan checks read the committed gate list, and still
       pass on release 1.1 without it.
     - Own checks on both layouts, and their faults with and without the
       gate list
   * - E4
     - No checksum of release 1.1's layout was ever committed, so a rebuild
       could only be compared with another rebuild.
     - serious
     - A fingerprint of each layer of the signed-off GDS, taken from the
       ``release-1.1`` build, is committed with the run records, and the
       change's base stage compares the rebuilt GDS with it.
     - ``make change-base``; ``make change-base-fault`` (one Metal2 shape
       moved fails on Metal2 alone)
   * - E5
     - A pen on X alone leaves mutants of the ``pen_y`` term alive.
     - serious
     - The directed cases bring the pen on X alone and then on Y alone.
     - ``test=edges``; mutants of each pen term in the drop and in the state
       update, each killed
   * - F1
     - A no-pen report needs ``den`` zero on both axes, so all 128
       amplitudes of a scan at zero (section Centroid). With noise on any
       coil the peak is small but its pen bit is set, so with no pen in range
       the block still reports at every scan.
     - serious
     - Not fixed. The request defines a no-pen report by the pen bits, and
       the specification (No-pen reports) now says when that occurs. A
       threshold on the peak amplitude would need a decision on its value and
       more spare cells. Listed as open in the README.
     - ``test=edges`` feeds pen-free scans with zero samples after a
       calibration on zero samples; no run measures how often noisy pen-free
       scans give a no-pen report
   * - F2
     - A new flop in chain 4 ahead of position 718 would move the dsp
       controller's count flop and the test team's pulse count.
     - serious
     - The flop joined chain 5 (746 flip-flops), so chain 4 and the shift
       length are unchanged. The integration notes give 6,136 flip-flops.
     - Controller check on the changed netlist (count flop at position 718
       of chain 4), scan shift
   * - F3
     - The first text had gaps: invalid reports that overrun, the first
       report after a reset, and a second no-pen report after an overrun of
       an invalid report by another.
     - minor
     - The specification gives one rule and the N4, I6, N7 example.
     - ``test=report`` and the random phase of ``test=report`` against the
       model; the N4, I6, N7 sequence itself has no directed case
   * - F4
     - The interface document named only two kinds of invalid report and
       said nothing of a report that arrives in the cycle the report register
       is taken.
     - minor
     - Fixed in the interface document (Reports and the request table).
     - Not covered by a directed case: the bench changes ``rpt_ready`` only
       while no report is on its way, so the same-cycle case is not tested
       with no-pen or invalid reports
   * - F5
     - Only ``rst_dsp_n`` clears quiet, quiet can't be read, and the
       specification still said that every scan reports.
     - minor
     - The Resets table and the opening paragraph say so, and the
       specification states that a scan period without a report means no pen.
     - Not covered: no run resets ``clk_afe`` or ``clk_ring`` with quiet set
   * - F6
     - A reset case that starts with quiet clear can't show that a reset
       clears quiet.
     - minor
     - The reset cases start with quiet set.
     - ``test=reset_dsp``; mutants of the reset value and of a reset that
       keeps quiet, both killed
   * - F7
     - The bench's reference queued reports at the model's scan end, and two
       mutants of the new logic are equivalent (the update on
       ``report_valid`` in place of ``accepted``, and ``overrun`` without
       ``to_waiting``).
     - minor
     - The model holds the report and waiting registers and quiet. The two
       equivalent mutants are not in the mutant set.
     - The twelve runs on the changed copy; the 15 mutants of
       ``make change-mutants``
   * - F8
     - The new paths in spare cells (``rpt_ready`` to quiet) and the
       flop's reset and scan enable.
     - minor
     - No-pen is taken from the valid-gated pen bits, the reset from the
       synchronized ``clk_dsp`` reset tree, scan enable from the ``scan_en``
       tree.
     - ``slack``, ``equiv`` and ``rtl`` of the change's sign-off, scan shift,
       four-state simulation
   * - F9
     - Comments of the RTL change strung facts with colons and semicolons.
     - minor
     - Reworded.
     - None (style)

Change review: release 1.3
--------------------------

Release 1.3 puts sixteen ``clk_dsp`` register groups behind clock gates
(specification, section RTL freeze) and sizes the clock tree to its loads, on
a new layout of release 1.2's function. The change request was reviewed
against the requirements before it was filed (P1 to P5). The RTL change
(``9db1438``) was then reviewed at its limits before the layout work (G1 to
G8): in lock step with release 1.2's sources (``cc28927``) under Verilator,
through resets and one scan shift, by static timing of every gate's enable on
the placed database after the clock tree (``4_cts.odb``, placement estimate)
and with the sign-off's mutant draw. The tests are ``make gating-test`` and
``make gating-checks``, and each is seen to fail on a broken copy
(``make gating-test-fault``, ``make gating-checks-fault``).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - No.
     - Failing case
     - Severity
     - Outcome
     - Covered by
   * - P1
     - A leaf buffer cut to the smallest cell that keeps 0.4 ns at the slow
       corner gives about 0.27 ns at typical, over the sign-off's 150 ps at
       register clock pins.
     - serious
     - Fixed in the request. Every tree pin keeps 0.4 ns at the slow corner
       and every register and SRAM clock pin 150 ps at the typical corner.
     - ``clocks`` of the sign-off, own clock check
   * - P2
     - A gate sees the edge about 0.9 ns before its registers, so a load
       condition that meets its multiplexer can miss the gate's setup, and
       ``rpt_ready`` is budgeted at 3.1 ns.
     - serious
     - Fixed in the request. A group is gated only where its condition meets
       the gate's setup at the gate's own clock arrival. Groups fed by a port
       keep their multiplexer.
     - ``slack`` in func and capture, the gating table of the specification,
       G3
   * - P3
     - A gate inside a lane or the noise estimator adds a second gate stage
       that the other sinks lack.
     - serious
     - Fixed in the request. No new gate goes inside a lane or the noise
       estimator, and hold is checked on links from gated to ungated leaves.
     - Own clock check, ``slack`` in every mode, G5
   * - P4
     - The no-pen mutants can't reach the overrun without
       ``!register_free``, and gating the report registers would move the
       lines that the mutant patches edit.
     - serious
     - Fixed in the request. An own report test judges that mutant, and the
       report interface keeps its multiplexers.
     - ``make nopen-mutants``
   * - P5
     - Only release 1.2's pin order is committed, so the new abstract could
       not be compared with its LEF.
     - serious
     - Fixed in the request. Release 1.2's LEF is committed and compared.
     - ``check-lef``
   * - G1
     - The gated sources must give release 1.2's outputs cycle for cycle,
       with resets of every domain at any time.
     - serious
     - Holds. Both copies ran in lock step on random legal traffic (samples,
       settings, table reads, ``rpt_ready`` and resets of each domain at
       random times and phases, 4 to 40 of its cycles), and every output port
       was compared on every falling edge of every clock. Four runs of 3 ms
       (two from zero, two from random start values) gave no difference in
       about 637,000 comparisons each, with about 9,000 sets, 70 reports and
       11 to 17 resets per domain. Every one of the 16 gates opened and
       closed, enabled on 0.0002 (table data) to 0.13 (integrator bank) of
       the cycles.
     - ``make gating-test`` (equivalence runs); fault: the sample queue
       shifted at every step differs at ``rpt_data`` and ``cfg_out_data``
   * - G2
     - A reset asserted while a gate is closed must still bring its group to
       the reset value, also from random start values with the reset low at
       time zero.
     - serious
     - Holds. With random start values and six seeds, every group with a
       reset is at its reset value after six cycles of a reset held from
       time zero, and after each of 24 ``rst_dsp_n`` pulses of the minimum
       four cycles at random times. Each group was loaded and its gate closed
       as the reset came in 9 to 24 of the 24 pulses. Verilator still takes
       a reset net that starts low as an edge (a lane-controller gate without
       ``!rst_n`` passed), so the time-zero case proves the reset term only
       for the two groups with a synchronous reset. The lock step can't see
       a missing reset term on ``base_wdata``, because ``base_write`` is also
       reset and the next ``channel_ready`` reloads it, so only the register
       check covers it.
     - ``make gating-test`` (reset runs); fault: the correlator's write-data
       gate without ``!rst_n`` fails every seed
   * - G3
     - A late enable or a glitch on it would cut or add a clock pulse.
     - minor
     - Holds. The gate's latch follows the enable only while the clock is
       low, so the output can't glitch, and every enable ends a library setup
       and hold check of the gate against its own clock pin (OpenSTA marks the
       pin a clock gating-check end-point). In func mode the latest input of
       15 gates is the reset release from ``u_rst_dsp`` through the reset
       tree, not the load condition: worst setup 1.022 ns at the integrator
       bank (slow), worst hold 0.276 ns at the position gate (fast). In
       capture ``rst_dsp_n`` reaches every gate directly under its 27.776 ns
       maximum delay (worst setup 3.408 ns). A reset asserted close to an
       edge can shorten one pulse, but only while the group is being reset,
       and the two groups with a synchronous reset take zero at the next
       edge.
     - ``make gating-checks`` (func and capture, slow and fast); fault: one
       enable under a false path fails
   * - G4
     - Shift must clock every chained flip-flop behind the new gates, and
       capture must pass pulses as the lanes' gates do.
     - minor
     - Holds. With ``tst_mode`` and ``scan_en`` at 1 every gate passed 8 of 8
       ``scan_clk`` edges, 15 of them with the functional enable low (the
       centroid's write-data gate was open for the memory clear). In capture
       the enable is the load condition or the reset, and the tester holds
       ``rst_dsp_n`` high, so a capture pulse passes exactly when the load
       condition is on, as in a lane. The specification's Clock controllers
       section still names only the lanes' and noise estimator's gates.
     - ``make gating-test`` (shift phase); capture argued, not simulated
   * - G5
     - Hold on links from gated to ungated leaves.
     - minor
     - The gate report's hold columns cover every link between a group's
       flip-flops and flip-flops under another gate or none, scan links in
       shift mode. They leave out the links into SRAM pins
       (``base_wdata`` to the baseline SRAM, ``buffer_wdata`` to the
       amplitude SRAM), because the report finds sinks by a pin named
       ``CLK``, and the gates' own enable pins. The sign-off's ``slack``
       covers both, and the enable pins are in G3.
     - Gate report in shift, func and capture; ``slack`` at the fast corner
   * - G6
     - The mutant draw on the gated sources must not leave a new enable
       alive.
     - minor
     - Met: 29 of 30 caught (96.7%) and 18 of 20 in control logic (90%).
       Three mutants touched a new enable: ``busy`` stuck at 0 in the
       divider's gate (caught, ``test=scan``), ``!sum_step[0]`` stuck at 0 in
       the held sum's gate (caught, ``test=reset_ring``) and ``!rst_n`` stuck
       at 1 in the measured sum's gate, which the draw set aside. One more,
       ``scan_en`` stuck at 0 at the lane controller's set gate, was set
       aside as a scan-mode change. The three survivors (``u_rx`` reset and
       the noise estimator's square) touch no gate.
     - Sign-off ``mutants``; the gate held open is killed by
       ``make gating-test`` (G7), the ``scan_en`` mutant by its shift phase
       (argued, not run)
   * - G7
     - A gate held open changes no output, so no functional test can find a
       lost enable term.
     - minor
     - The measured sum's gate held open gave no difference in the four lock
       step runs. The equivalence run now fails a gate that never closes or
       is open on more than half the cycles.
     - ``make gating-test``; fault: the measured-sum gate held open
   * - G8
     - Every gate was to open during its unit's reset.
     - minor
     - The table data gate has no reset term, because its register has no
       reset, and the centroid's write-data gate needs none, because the
       memory clear (``clear_active`` resets to 1) holds it open through
       every dsp reset. The RTL-freeze text says every gate opens during
       reset.
     - ``make gating-test`` (reset runs)

Change review: release 1.4
--------------------------

Release 1.4 builds release 1.3's function on a new layout closed at 160 MHz
(``clk_dsp`` 6.25 ns, ``clk_afe`` 18.75 ns) and signs it off at 160 and
144 MHz. One setting (``SONORA_MHZ``) chooses the grade for the constraints
and the flow. The RTL changes cut the carry chains that release 1.3's layout
failed on at 160 MHz (run record Release 1.4): the lanes' final add,
accumulate, error and tap update, the noise estimator's squares and table
update, the long adds of the correlator, the centroid and its divider. They
also take the noise estimator's gate reset term from a local flip-flop and
split the fanout of ``rpt_ready``. The request was reviewed before it was
filed (S1 to S5). The RTL changes, the constraints and the flow settings were
then reviewed at their limits (F1 to F13), by worked cases with the figures
of the floorplan and clocking document, the run record and the kit's Liberty,
and by these tests:

- ``make grade-test`` reads every mode's constraints at both grades on the
  synthesized netlist and holds each period, uncertainty, bound and hold
  cut to a typed-in table. It fails on a ``clk_afe`` rule that divides the
  grade in integers and on a grade that the specification does not have
  (``make grade-test-fault``).
- ``make grade-equiv`` runs the sources in lock step with release 1.3's
  (``78017a1``) on the gating test's bench. It fails on a correlator queue
  that shifts at every step (``make grade-equiv-fault``).
- ``make grade-lane-schedule`` runs one lane with sets back to back and
  checks every bank access. It fails on a lane controller that takes sets
  two cycles sooner (``make grade-lane-schedule-fault``).
- ``make grade-rpt-equiv`` runs the report interface in lock step with
  release 1.3's. It fails on a report register that takes ``rpt_ready`` a
  cycle late (``make grade-rpt-equiv-fault``).
- ``make grade-noise-access`` meets every cycle of the noise table's
  window-end update with a ring read. It fails on a ring read that does not
  wait for the update (``make grade-noise-access-fault``).
- ``make grade-handoff`` looks for a constraint view of each grade and mode
  among the hand-off views. It fails on the three views of one grade
  (``make grade-handoff-fault``).

Timing figures "at synthesis" below come from the synthesized netlists of
the new sources and of release 1.3 (``78017a1``) with the 160 MHz constraints,
ideal clocks, no wire and the slow Liberty, with nets of more than 24 loads
left out, since placement buffers them. They compare logic depth, not slack.
Nothing of release 1.4 was routed for this review. The layout figures were
measured afterwards by the sign-off of run ``release-1.4`` (run record
Release 1.4), where both grades passed.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - No.
     - Failing case
     - Severity
     - Outcome
     - Covered by
   * - S1
     - At 6.25 ns a read stage keeps about 0.15 ns after the macros' clock to
       ``DOUT`` and the derate, and release 1.3's ``DOUT`` paths would have
       +0.01 to +0.19 ns, less than a new tree's skew change.
     - serious
     - Fixed in the request. The tree clocks the SRAMs early by a stated
       amount, counted in the skew limit.
     - ``slack`` at 160 MHz, own clock check, F6
   * - S2
     - A stage keeps 4.99 ns before skew at 6.25 ns, so the full 0.6 ns skew
       leaves 4.39 ns against 4.5 ns planned for logic and wire.
     - serious
     - Fixed in the request. The tree has a 0.25 ns target between registers
       and the stage plans 4.4 ns.
     - Tree trials in the run record, own clock check
   * - S3
     - A stage on port A's read register or the first two multiplier stages
       costs two lane cycles, and ``SET_PERIOD`` (42) would cut the last
       writes.
     - serious
     - Fixed in the request. Cycles are counted per pass and
       ``SET_PERIOD`` moves with the last write.
     - Locked bench, F7
   * - S4
     - A 35.0 mW goal leaves 1.69 mW over release 1.3, and a register after
       the final add alone costs about 1.2 mW.
     - serious
     - Fixed in the request. One goal of 36.0 mW at 144 MHz, budgeted by
       change.
     - ``power`` at both grades
   * - S5
     - The spare reach was typed in ns, so at 6.25 ns a passing check would
       hold the spares to the 144 MHz rule.
     - minor
     - Fixed in the request. The reach follows from the grade's period.
     - F1, F12
   * - F1
     - Every figure that follows from a period must follow from the one
       setting, in each mode of each grade. A ``clk_afe`` rule that divides the
       grade by 3 in integers gives the right 20.833 ns at 144 MHz, which
       divides exactly, and 18.867 ns at 160 MHz.
     - serious
     - Holds. At 160 MHz the views give 6.25 and 18.75 ns, setup uncertainty
       0.19 and 0.565 ns, reset bounds of 25.0, 75.0 and 200.0 ns, trigger
       bounds of 6.25 and 18.75 ns, ``scan_en`` into the controllers 22.25
       and 34.75 ns, a synthesis period of 6,250 ps and a spare reach of
       172 um (144 MHz: 6.944, 20.833, 0.21, 0.625, 27.776, 83.332, 22.944,
       36.833 ns, 197 um). The integer rule fails 3 of 8 runs, and a grade of
       150 MHz stops all 8.
     - ``make grade-test`` (8 runs, 93 items a grade); faults
       ``afe_integer`` and ``setting``
   * - F2
     - At 6.25 and 18.75 ns the timer finds a common period of ``clk_dsp``
       and ``clk_afe`` (18.75 ns), so a crossing left to the clocks would be
       timed at one ``clk_dsp`` period from an aligned edge, with a hold
       check.
     - serious
     - Holds. In every mode of both grades every crossing endpoint is timed
       by its own ``set_max_delay`` and none keeps a hold check: in func 162
       ``clk_afe`` to ``clk_dsp``, 6 back, 77 and 66 to and from
       ``clk_ring``, 129 and 2 between ``clk_ring`` and ``clk_afe``. No
       clock group is used, and a pair of clocks without a bound has no
       path.
     - ``make grade-test``
   * - F3
     - Capture at 160 MHz: both fast domains pulse at full frequency while
       the ring domain captures on ``scan_clk``, and the controller note gives
       its waits and reset lengths at 144 MHz only.
     - minor
     - Holds. The capture views at 160 MHz bound 77 and 66 crossings between
       ``scan_clk`` and ``clk_dsp`` at 6.25 ns and 129 and 2 with
       ``clk_afe`` at 18.75 ns, and ``rst_dsp_n`` at 25.0 ns on 5,419
       endpoints. The note's waits are longer at 144 MHz than at 160 MHz
       (``scan_en`` to trigger 21 against 18.75 ns, trigger to ``scan_en``
       49 against 43.75 ns, and on ``clk_afe`` 63 against 56.25 ns and 146
       against 131.25 ns, all under the 100 and 250 ns used), and so are
       its reset lengths (27.8 and 83.3 against 25.0 and 75.0 ns), so the
       note's sequence serves both grades.
     - ``make grade-test`` (capture); the note argued, not simulated at
       160 MHz
   * - F4
     - The scan chains of release 1.4 are not those of the controller note.
       The new sources add 71 ``clk_dsp`` flip-flops at synthesis (6,152 to 6,223:
       lanes 32, noise estimator 26, report interface 8, correlator 4,
       centroid 1). Stitched at global placement at 160 MHz, chains 0 to 3
       and 5 hold 757 flip-flops and chain 4 756 with the dsp pulse count at
       position 735, and the afe count is at 114 of chain 6. A test program
       that loads position 725 of chain 4 and 112 of chain 6, as the note
       says, programs other flip-flops.
     - minor
     - Fixed. The note gives release 1.4's chains and positions (734 of
       chain 4 and 114 of chain 6), and the controller check of run
       ``release-1.4`` found the count flip-flops there. The controller check
       and the scan shift simulation read the chain list, not the note.
     - Controller check (``make checks``) on the chain list; the note itself
       has no check
   * - F5
     - The hand-off writes one constraint view a mode, at the grade that the
       layout is built at (``GRADE_MHZ``, 160). A chip at 144 MHz gets
       ``clk_dsp`` at 6.25 ns, ``rst_dsp_n`` bounded at 25.0 ns and
       crossings at 6.25 ns, and the 144 MHz constraints that the block is
       signed off with are not among the views.
     - serious
     - Fixed in ``c8efab6``: the hand-off writes the three mode views of
       each grade (``sonora_160_func.sdc``, ``sonora_144_func.sdc`` and so
       on), one session each. Before the fix the test found 3 of 6 views.
     - ``make grade-handoff`` in ``make checks``; fault: the three views of
       one grade
   * - F6
     - The SRAM read stage at 160 MHz with the macros' clock early by one
       leaf stage (E, about 0.2 ns), and the write side, which loses E on
       setup.
     - serious
     - Holds on the figures. Read: 6.25 less 0.19 and 0.31 ns, less 5.28 ns
       to ``DOUT`` and 0.32 ns setup, plus E, leaves 0.35 ns for the
       two-port bank. At synthesis the bank's ``DOUT`` reaches its register
       at 5.515 ns (5.25 ns derated), +0.34 ns before E. Write: at synthesis
       the worst path into a macro pin (a lane bank's write enable) has
       +5.26 ns, so about +5.06 ns with E. Hold: the macros' input hold reaches
       0.64 ns at the fast corner and 1.38 ns at the slow corner (Liberty,
       address pins), and an early macro clock gains E on both. The
       ``DOUT`` registers lose E against a clock to ``DOUT`` of 1.84 to
       1.91 ns at the fast corner.
     - ``slack`` at both grades, every corner; own clock check with the
       SRAMs among the sinks
   * - F7
     - The lane's loop must still end in 42 of 48 cycles. The new lane keeps
       three filter stages and four update stages, so ``SET_PERIOD`` stays
       42, but the accumulator now starts from the sample, and the error
       stage saturates from the high part alone, once for each pair of
       waiting carries.
     - serious
     - Holds. With sets back to back one lane starts a set every 42 cycles,
       writes 640 words in 40 sets, reads no word a third time before its
       write-back and never meets port B on one address. The locked bench
       passes its 12 runs at 48 cycles a set. The error stage gives
       ``sat_12(x - y)`` in all 786,432 states of the high and middle parts
       and the waiting carries. A controller with ``SET_PERIOD`` at 40 reads
       word 15 a third time in cycle 318 and writes 601 of 640 words.
     - ``make grade-lane-schedule``; fault ``short_period``; the bench
       (``design``, ``bench``)
   * - F8
     - The new sources must give release 1.3's outputs cycle for cycle,
       through resets of every domain.
     - serious
     - Holds. Four lock-step runs of 3 ms against ``78017a1`` gave no
       difference in about 637,000 comparisons each (the fourth: 9,018 sets,
       70 reports, 126 table reads, 11 to 17 resets a domain), and six reset
       seeds pass.
       The one exception that these runs did not show is F9.
     - ``make grade-equiv``; fault ``enable_term`` (``rpt_data`` differs)
   * - F9
     - A ring read of the noise table that meets the window-end update waits
       for the update's last write, which now comes one cycle later. Read
       from 3 cycles before the last idle set to 21 cycles after it, the
       access ends one ``clk_dsp`` cycle later than in release 1.3 (worst 29
       against 28 cycles), and the ring sees ``busy`` one ring cycle longer
       when that cycle crosses its synchronizer's sampling edge.
     - minor
     - Accepted. Every word read is the same as release 1.3's, and the
       interface bounds an access at 40 ``clk_dsp`` cycles. The noise
       estimator's row of the RTL freeze table must say so, because the
       function is otherwise unchanged cycle for cycle.
     - ``make grade-noise-access`` (49 offsets, 2 seeds); fault
       ``no_wait`` reads the word before its update
   * - F10
     - ``rpt_ready`` arrives 3.1 ns into the cycle and now selects each byte
       of ``rpt_data`` through its own copy of ``rpt_valid``, and the waiting
       register loads without it. The copies must never differ from
       ``rpt_valid`` and the port must behave as before.
     - serious
     - Holds for the ports. Three seeds of 200,000 cycles (about 22,000
       reports taken, 4,000 overruns, 18,900 no-pen reports dropped and 60
       resets each) gave no difference. At synthesis ``rpt_ready`` reaches
       ``waiting_data`` after 0.67 ns of logic (release 1.3: 1.32 ns), but
       ``rpt_data`` after 1.34 ns (release 1.3: 1.15 ns), because one
       ``a21oi_1`` drives a byte's eight selects (0.49 ns unsized). Both fit
       2.96 ns less setup. The layout decides the wire across the 380 um of
       pins.
     - ``make grade-rpt-equiv``; fault ``ready_late``; ``slack`` and port
       checks of the sign-off
   * - F11
     - The noise estimator's gate now takes its reset term from a local
       flip-flop released one edge after the reset. The gate must pass the
       same edges through every reset, in functional and test mode.
     - minor
     - Holds. The flip-flop asserts with the reset, asynchronously, and in
       the edge after the release ``clear_active`` (reset to 1) holds the
       gate open anyway. In test mode the reset comes straight from
       ``rst_dsp_n`` and asserts the flip-flop in the same way, and in shift
       ``scan_en`` opens the gate. The lock-step and reset runs of F8 pass.
     - ``make grade-equiv``, ``make gating-test``
   * - F12
     - The floorplan and clocking document gave the spare reach as 195 um,
       while the flow derives 197 um at 144 MHz and 172 um at 160 MHz. A
       flip-flop 180 um from its nearest cluster met the document's rule and
       fails the floorplan check of the 160 MHz layout.
     - minor
     - Fixed in the document (section Spare cells), which now gives the
       reach of each grade and the check's 172 um.
     - ``make grade-test`` (spare reach), floorplan check
   * - F13
     - The power of the added flip-flops: 32 in the lanes toggle on the
       16 accumulate cycles of a set, and 26 in the noise estimator only at
       window ends.
     - minor
     - Holds on the estimate. At about 5.4 uW a flip-flop that toggles every
       cycle (1.2 mW for 224), the lanes' 32 cost under 0.2 mW, inside the
       2.69 mW left under the 36.0 mW goal.
     - ``power`` at both grades

Change review: release 1.5
--------------------------

Release 1.5 repairs three defects of release 1.4 at the ring node and the
table port and changes nothing else (specification, RTL freeze rows of
``59985a5``, ``57639e3`` and ``2320f9a``). A ring reset during a table
request cleared the select and address that ``u_tbl`` could still take, so
it read-cleared noise word 0. A ring reset during a settings transfer
reloaded the transfer copy with reset values at every ``clk_ring`` edge while
the sequencer could still capture it. The status word's epoch bit was taken
23 cycles after ``sets`` counted the set. The repair, its specification text
and the crossing waivers' reasons were reviewed twice, against the
requirements and the three defects' failing cases only, by cycle-level simulation at both
grades (zero-delay RTL, the synthesized netlist with delays added on the
reset net, and a model with skew between the ring node's registers and its
handshake flip-flops) and by worked cases. The first review (R1 to R3) read
``59985a5`` and the second (R4, R5) read ``57639e3`` with the text of
``c2f1f65``. Nothing of the repair was laid out for either review.

The project's tests of the repair run at the ports at both grades
(``make ring-reset-test``, run record Release 1.5): a status read with
``rst_ring_n`` falling at each eighth of a ``clk_dsp`` cycle across the
request's arrival, with noise word 0 and a baseline word checked against a
second instance without the read, a ``GAIN0`` write with the sequencer
stopped and ``rst_ring_n`` falling at each half ``clk_afe`` cycle across the
request's arrival, and status reads around scan starts with bit 3 checked
against ``sets``. Each part fails on release 1.4's RTL
(``make ring-reset-test-fault``).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - No.
     - Failing case
     - Severity
     - Outcome
     - Covered by
   * - R1
     - The settings copy's load enable was ``settings_start && rst_n``.
       As the reset asserts, the state and pending flags reset and
       ``settings_start`` rises, so the enable stays low only if the reset
       reaches the enable gate first. On the synthesized netlist with 1 ns
       more delay on the reset at that gate, the copy took the reset values
       in 10 of 24 trials and ``afe_gain`` showed ``0x8888888888`` during
       the reset. The table copy's enable (idle state and ``table_write``)
       has the same shape when a ``TBL_CTRL`` write commits as the reset
       asserts.
     - minor
     - Fixed in ``57639e3``. Each copy loads under a flip-flop that resets
       to 0 (``settings_load``, ``table_load``), so no enable can pulse as a
       reset asserts.
     - Argued from the structure; ``make ring-reset-test`` at the load and
       request edges (R5)
   * - R2
     - The Settings text said that a ring reset leaves the shadow copy "as
       the last transfer left them", while the sequencer may still capture
       the request that the reset cut short (20 of 22 trials showed the
       written gains at the release).
     - minor
     - Fixed in the text of ``c2f1f65``: the shadow copy holds the last
       request that the sequencer captured.
     - ``make ring-reset-test`` (settings part accepts old or written
       gains)
   * - R3
     - An RTL comment put the first load after a ring reset one edge early.
     - minor
     - Fixed. The specification gives the fourth ``clk_ring`` edge after
       ``rst_ring_n`` rises, as the review's runs showed.
     - Review runs (80 trials)
   * - R4
     - With each copy loaded at the edge that raised its request, a ring
       reset asserting at that edge, with the handshake flip-flops reset a
       little after the registers, loaded the registers' reset values and
       raised a short request. In a zero-delay model with 0.3 and 1 ns of
       that skew, every placed trial failed (27 of 27): noise word 0 was
       read-cleared, or ``afe_gain`` showed ``0x8888888888``.
     - minor
     - Fixed in ``2320f9a``. Each copy loads one ``clk_ring`` edge before its
       request rises, so a reset at the load edge leaves the request low and
       a reset at the request edge finds the copy stable. In the same model
       30 of 30 trials passed. A settings transfer starts two cycles later
       than in release 1.4 and a table request one cycle later (section
       Settings gives the bounds).
     - Review model; ``make ring-reset-test``
   * - R5
     - After ``57639e3`` the settings part of the ring-reset test still
       placed its sweep at the old request edge, so most reset moments fell
       before the request, and its check of the share of moments tripped
       only at 0 or 40.
     - minor
     - Fixed in the test: every sweep is placed from the request edge that
       the RTL produces, the run fails if the request rises elsewhere, and
       reset moments at the load and request edges were added.
     - ``make ring-reset-test``, ``make ring-reset-test-fault``

Not covered by either review: the layout's reset-tree skew (the race of R1
and R4 was modelled, not measured), gate-level simulation of the final
netlist beyond the sign-off's, and the dsp side's answer, where ``tbl_data``
loads and ``tbl_ack`` rises at one edge. A dsp reset asserting at that edge
has the shape of R4 for the status word, whose fields are reset flip-flops.
That code is release 1.4's and outside this change, so it stays as it is and
is listed among the open items.
