# Review tests of the speed grades

TESTS ?= build/tests
GRADE_NETLIST ?= $(BUILD)/1_synth.v

.PHONY: grade-test grade-test-fault

# Every mode's constraints at 144 and 160 MHz against the typed-in table
# (periods, uncertainty, and each crossing, reset, trigger and scan-enable
# bound with its hold cut), and the synthesis period and spare reach
grade-test: synth
	tests/grade/grade_test.sh sdc $(GRADE_NETLIST) $(TESTS)/grade

# A clk_afe rule that divides the grade by 3 in integers passes at 144 MHz and
# must fail at 160 MHz, and a grade that the specification doesn't have must
# stop every run.
grade-test-fault: synth
	tests/grade/grade_test.sh -fault afe_integer sdc $(GRADE_NETLIST) $(TESTS)/grade_fault_afe \
	  | grep "^GRADE FAIL: 160 MHz func: clk_afe period 18.867 ns, expected 18.75 ns"
	tests/grade/grade_test.sh -fault setting sdc $(GRADE_NETLIST) $(TESTS)/grade_fault_setting \
	  | grep "^GRADE FAIL: 8 of 8 runs"

.PHONY: grade-equiv grade-equiv-fault grade-lane-schedule grade-lane-schedule-fault

# The sources in lock step with release 1.3's (78017a1), every output port
# compared on every clock edge under random traffic and resets, with the
# gating test's bench. A ring read of the noise table that meets the
# window-end update ends a clk_dsp cycle later than in release 1.3, which the
# ring's synchronizers seldom show, so grade-noise-access covers it.
grade-equiv:
	GATING_REFERENCE=78017a1 tests/gating/gating_test.sh . $(TESTS)/grade_equiv

# A correlator queue that shifts at every step must differ.
grade-equiv-fault:
	GATING_REFERENCE=78017a1 tests/gating/gating_test.sh -fault enable_term . $(TESTS)/grade_equiv_fault \
	  | grep "^equivalence, zero start, seed 1: GATING FAIL: .* differs"

# One lane with sets back to back, all of one group: 16 write-backs a set,
# no word read again before its write-back, ports never on one address, and
# a set at most every 48 cycles
grade-lane-schedule:
	tests/grade/lane_schedule.sh . $(TESTS)/lane_schedule

# A lane controller that takes sets two cycles sooner must cut write-backs.
grade-lane-schedule-fault:
	tests/grade/lane_schedule.sh -fault short_period . $(TESTS)/lane_schedule_fault \
	  | grep "^SCHEDULE FAIL: cycle [0-9]*: word [0-9]* read a third time before its write-back"

.PHONY: grade-rpt-equiv grade-rpt-equiv-fault

# The report interface in lock step with release 1.3's under random reports,
# rpt_ready and resets, three seeds
grade-rpt-equiv:
	tests/grade/rpt_equiv.sh . $(TESTS)/rpt_equiv

# A report register that takes rpt_ready a cycle late must differ.
grade-rpt-equiv-fault:
	tests/grade/rpt_equiv.sh -fault ready_late . $(TESTS)/rpt_equiv_fault \
	  | grep -m1 "^RPT FAIL: after the edge at"

.PHONY: grade-noise-access grade-noise-access-fault

# Ring reads of the noise table at every cycle of the window-end update,
# beside release 1.3's noise estimator: the same word, within 40 cycles
grade-noise-access:
	tests/grade/noise_access.sh . $(TESTS)/noise_access

# A ring read that does not wait for the update must return the old word.
grade-noise-access-fault:
	tests/grade/noise_access.sh -fault no_wait . $(TESTS)/noise_access_fault \
	  | grep -m1 "^NOISE FAIL: offset .* read as"

.PHONY: grade-handoff grade-handoff-fault

# The hand-off's constraint views: one for each grade and mode
grade-handoff: handoff
	tclsh tests/grade/grade_handoff.tcl $(BUILD)/handoff

# The three mode views of the build's grade alone, written as the hand-off
# writes them but from the synthesized netlist, must miss the other grade.
grade-handoff-fault: synth
	rm -rf $(TESTS)/grade_handoff_fault
	mkdir -p $(TESTS)/grade_handoff_fault
	for mode in func shift capture; do \
	  VIEW_NETLIST=$(BUILD)/1_synth.v VIEW_MODE=$$mode VIEW_FILE=$(TESTS)/grade_handoff_fault/sonora_$$mode.sdc \
	    sta -no_splash -exit tests/grade/grade_views.tcl > /dev/null || exit 1; \
	done
	tclsh tests/grade/grade_handoff.tcl $(TESTS)/grade_handoff_fault \
	  | grep "^GRADE HANDOFF FAIL: 3 of 6 grade and mode views missing"
