# Own report tests and the no-pen mutants on the main sources

TESTS ?= build/tests
NOPEN_MUTANTS := $(sort $(wildcard tests/mutants/nopen/*.patch))

.PHONY: report-test report-test-fault nopen-mutants nopen-mutants-fault

report-test:
	tests/report/report_test.sh . $(TESTS)/report

# A report marked overrun as it arrives while the register is taken with
# both places full must fail the rpt_if bench, and rpt_if reset by the
# clk_afe and clk_ring resets too must fail the sonora bench.
report-test-fault:
	tests/report/report_test.sh -fault overrun_bit . $(TESTS)/report_fault_overrun \
	  | grep "^rpt_if: REPORT FAIL: same cycle, .* taken as"
	tests/report/report_test.sh -fault joined_reset . $(TESTS)/report_fault_reset \
	  | grep "^sonora: REPORT FAIL: rst_afe_n: [0-9]* valid reports sent while quiet was set"

# The 16 mutants of the no-pen logic, each killed by a bench run or an own
# report test. MUTANT_JOBS copies run at once.
nopen-mutants:
	scripts/nopen_mutants.sh . $(TESTS)/nopen_mutants $(NOPEN_MUTANTS)

# An equivalent mutant must survive every run and fail the script.
nopen-mutants-fault:
	scripts/nopen_mutants.sh . $(TESTS)/nopen_mutants_fault tests/mutants/nopen/equivalent/overrun_without_to_waiting.patch \
	  | grep "^MUTANTS FAIL: 0 of 1 killed, survived: overrun_without_to_waiting"
