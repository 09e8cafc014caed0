# Own checks: scan shift, four-state reset, clock controllers, clock tree, TopMetal2,
# and the hand-off abstract and timing models

CHECKS ?= build/checks
FINAL_NETLIST := $(BUILD)/8_final.v
CHAIN_LIST := $(BUILD)/scan_chains.txt
PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: checks checks-fault signoff check-scan check-scan-fault check-fourstate check-fourstate-fault \
  check-controller check-controller-fault check-clocks check-clocks-fault check-tm2 check-tm2-fault \
  check-lef check-lef-fault check-liberty check-liberty-fault check-final-floorplan check-gates check-gates-fault

checks: check-scan check-fourstate check-controller check-clocks check-gates check-tm2 check-lef check-liberty \
  check-final-floorplan report-test gating-test lane-test grade-test grade-equiv grade-lane-schedule grade-rpt-equiv \
  grade-noise-access grade-handoff ring-reset-test latency-test

checks-fault: check-scan-fault check-fourstate-fault check-controller-fault check-clocks-fault check-tm2-fault \
  check-lef-fault check-liberty-fault check-floorplan-fault check-gates-fault report-test-fault gating-test-fault \
  load-report-fault power-report-fault nopen-mutants-fault lane-test-fault grade-test-fault grade-equiv-fault \
  grade-lane-schedule-fault grade-rpt-equiv-fault grade-noise-access-fault grade-handoff-fault ring-reset-test-fault latency-test-fault

check-scan: signoff_final
	tclsh scripts/scan_shift.tcl $(FINAL_NETLIST) $(CHAIN_LIST)

# A chain cut in a copy of the netlist must fail the shift, and two
# neighbours swapped in the chain list must fail the order check.
check-scan-fault: signoff_final
	tclsh scripts/scan_shift.tcl $(FINAL_NETLIST) $(CHAIN_LIST) -cut 3 | grep "^SCAN FAIL: .* bits wrong"
	tclsh scripts/scan_shift.tcl $(FINAL_NETLIST) $(CHAIN_LIST) -swap 5 | grep "^SCAN FAIL: .* links differ"

check-fourstate: synth signoff_final
	tclsh scripts/fourstate.tcl $(BUILD)/1_synth.v
	tclsh scripts/fourstate.tcl $(FINAL_NETLIST)

# With rst_afe_n undriven the front-end outputs must be unknown.
check-fourstate-fault: synth
	tclsh scripts/fourstate.tcl $(BUILD)/1_synth.v -undriven afe | grep "^FOURSTATE FAIL: unknown outputs"

check-controller: signoff_final
	tclsh scripts/controller_check.tcl $(FINAL_NETLIST) $(CHAIN_LIST)

# A pulse gate joined to its clock, or a count flop that the controller does
# not read, in a copy of the netlist must fail.
check-controller-fault: signoff_final
	tclsh scripts/controller_check.tcl $(FINAL_NETLIST) $(CHAIN_LIST) -fault dsp_gate_bypassed | grep "^CONTROLLER FAIL: [0-9]* count errors"
	tclsh scripts/controller_check.tcl $(FINAL_NETLIST) $(CHAIN_LIST) -fault afe_count_ignored | grep "^CONTROLLER FAIL: [0-9]* count errors"

check-clocks: signoff_final
	tclsh scripts/clock_tree_check.tcl $(BUILD)/8_final.odb

# A tenth of the specification's limits must fail, and so must a tenth of the
# SDC's clock-path transition limit, in the trees that meet the limit itself.
check-clocks-fault: signoff_final
	tclsh scripts/clock_tree_check.tcl $(BUILD)/8_final.odb -insertion 0.27 -skew_dsp 0.06 -skew_afe 0.08 | grep "^CLOCKS FAIL: [0-9]* misses over the limits"
	tclsh scripts/clock_tree_check.tcl $(BUILD)/8_final.odb -slew_scale 0.1 | grep "^CLOCKS FAIL: .*transition misses in clk_afe, clk_dsp"

# Register groups' clock gates: enable slack at each gate at the slow corner in
# functional and capture mode, and hold at the fast corner in every mode on
# the links between a group's flip-flops and any others
GATE_RUNS := func/slow capture/slow func/fast capture/fast shift/fast

check-gates: signoff_final
	mkdir -p $(CHECKS)
	status=0; for run in $(GATE_RUNS); do \
	  GATE_DB=$(BUILD)/8_final.odb GATE_MODE=$${run%/*} GATE_CORNER=$${run#*/} \
	    GATE_REPORT=$(CHECKS)/gates_$${run%/*}_$${run#*/}.txt $(OPENROAD) scripts/gate_report.tcl || status=1; \
	done; exit $$status

# A hold limit of 5 ns must fail the crossing links.
check-gates-fault: signoff_final
	mkdir -p $(CHECKS)
	GATE_DB=$(BUILD)/8_final.odb GATE_MODE=func GATE_CORNER=fast GATE_HOLD_LIMIT=5 \
	  GATE_REPORT=$(CHECKS)/gates_fault.txt $(OPENROAD) scripts/gate_report.tcl | grep "^GATES FAIL: [0-9]* gates with"

# The floorplan check on the signed-off layout, where it holds the spare
# cells as placed, besides macros, pins, layers and chains
check-final-floorplan: signoff_final
	CHECK_ODB=$(BUILD)/8_final.odb $(OPENROAD) scripts/check_floorplan.tcl

check-tm2: signoff_gds
	$(PYTHON) scripts/tm2_spacing.py $(BUILD)/8_final.gds --top sonora

# Two TopMetal2 lines 2 um apart, planted in a copy, must fail.
check-tm2-fault: signoff_gds
	$(PYTHON) scripts/tm2_spacing.py $(BUILD)/8_final.gds --top sonora --plant $(CHECKS)/tm2_planted.gds | grep "^TM2 FAIL: .* edge pairs"

# The abstract against the database and GDS, and against release 1.2's: the
# same size, pins and pin shapes, with the obstructions of the new layout
check-lef: handoff
	$(PYTHON) scripts/lef_check.py $(BUILD)/handoff/sonora.lef $(BUILD)/8_final.gds $(BUILD)/8_final.odb
	$(PYTHON) scripts/lef_compare.py --new-layout doc/sonora_release12.lef $(BUILD)/handoff/sonora.lef

# A signal pin moved by 2 um in a copy of the abstract must fail.
check-lef-fault: handoff
	$(PYTHON) scripts/lef_check.py $(BUILD)/handoff/sonora.lef $(BUILD)/8_final.gds $(BUILD)/8_final.odb \
	  --plant $(CHECKS) | grep "^LEF FAIL: [0-9]* items differ"
	$(PYTHON) scripts/lef_compare.py --new-layout doc/sonora_release12.lef $(CHECKS)/sonora_planted.lef \
	  | grep "^LEF FAIL: 1 items differ from .*: pin "

# The late and early models of each mode and corner, one session each
LIBERTY_MODELS := func/slow func/typ func/fast shift/slow shift/fast

check-liberty: handoff
	status=0; for model in $(LIBERTY_MODELS); do \
	  LIBERTY_MODE=$${model%/*} LIBERTY_CORNER=$${model#*/} LIBERTY_WORK=$(CHECKS) \
	    $(OPENROAD) scripts/liberty_check.tcl || status=1; \
	done; exit $$status

# The slow model checked at the fast corner must fail, and so must a fast
# early model with the block's early derate counted in. At the slow corner,
# where the early and the late model lie furthest apart, either one handed
# over as the other must fail.
check-liberty-fault: handoff
	LIBERTY_CORNER=fast LIBERTY_MODEL=$(BUILD)/handoff/sonora_slow.lib LIBERTY_WORK=$(CHECKS) \
	  $(OPENROAD) scripts/liberty_check.tcl | grep "^LIBERTY FAIL: func fast late, [0-9]* of [0-9]* items differ"
	LIBERTY_CORNER=fast LIBERTY_FAULT=early_derate LIBERTY_WORK=$(CHECKS) \
	  $(OPENROAD) scripts/liberty_check.tcl | grep "^LIBERTY FAIL: func fast early, [0-9]* of [0-9]* items differ"
	LIBERTY_CORNER=slow LIBERTY_FAULT=late_as_early LIBERTY_WORK=$(CHECKS) \
	  $(OPENROAD) scripts/liberty_check.tcl | grep "^LIBERTY FAIL: func slow early, [0-9]* of [0-9]* items differ"
	LIBERTY_CORNER=slow LIBERTY_FAULT=early_as_late LIBERTY_WORK=$(CHECKS) \
	  $(OPENROAD) scripts/liberty_check.tcl | grep "^LIBERTY FAIL: func slow late, [0-9]* of [0-9]* items differ"

# Whole sign-off: every stage to GDS, the sign-off command for each grade
# (160 MHz, then 144 MHz, on the one layout), then our own checks. The checks run even when the sign-off finds an open item, and make
# fails if either does. SIGNOFF_FLAGS=--record writes the figures to runs/.
signoff: all handoff
	status=0; for config in sonora_160 sonora; do \
	  signoff run signoff/$$config.toml -D flow=$(BUILD) -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	done; \
	$(MAKE) checks || status=1; exit $$status
