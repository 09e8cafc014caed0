# Review tests of the register-group clock gates

TESTS ?= build/tests
GATING_DB ?= $(BUILD)/4_cts.odb

.PHONY: gating-test gating-test-fault gating-checks gating-checks-fault

# Lock step with release 1.2's sources, resets while gated, one shift
gating-test:
	tests/gating/gating_test.sh . $(TESTS)/gating

# Each broken copy must fail: a changed enable term by the lock step, a
# reset term left out by the reset checks, a gate held open by its activity
gating-test-fault:
	tests/gating/gating_test.sh -fault enable_term . $(TESTS)/gating_fault_enable \
	  | grep "^equivalence, zero start, seed 1: GATING FAIL: .* differs"
	tests/gating/gating_test.sh -fault reset_term . $(TESTS)/gating_fault_reset \
	  | grep "^resets seed 1: GATING FAIL: mid-run resets: u_corr.u_wdata_gate holds a value other than its reset value"
	tests/gating/gating_test.sh -fault held_open . $(TESTS)/gating_fault_open \
	  | grep "^equivalence, zero start, seed 1: GATING FAIL: gate u_corr.u_measured_gate never opened or never closed"

# Setup and hold at every gate's enable, in both modes at both corners
gating-checks:
	@status=0; \
	for run in func/slow capture/slow func/fast capture/fast; do \
	  output=$$(GATE_DB=$(GATING_DB) GATE_MODE=$${run%/*} GATE_CORNER=$${run#*/} \
	    $(OPENROAD) tests/gating/gate_checks.tcl 2>&1); \
	  echo "$$output" | grep -v "^\["; \
	  echo "$$output" | grep -q "^GATING PASS" || status=1; \
	done; \
	exit $$status

gating-checks-fault:
	GATE_FAULT=1 GATE_DB=$(GATING_DB) GATE_MODE=func GATE_CORNER=slow $(OPENROAD) tests/gating/gate_checks.tcl \
	  | grep "^GATING FAIL: 2 enable checks unconstrained"
