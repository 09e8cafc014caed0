# Latency record: when a set's results appear, held to the specification

TESTS ?= build/tests

.PHONY: latency-test latency-test-fault

# The locked bench's workload, calibrate, latency2 and report tests at 144
# and 160 MHz and with clk_afe at 2.65 clk_dsp periods, about 4 minutes
latency-test:
	tests/latency/latency_test.sh . $(TESTS)/latency

# clean_valid a cycle late in a copy must move the baseline flag and word
# figures out of the specification's table.
latency-test-fault:
	mkdir -p $(TESTS)
	tests/latency/latency_test.sh -fault late_clean . $(TESTS)/latency_fault > $(TESTS)/latency_fault.txt; \
	  grep "^LATENCY FAIL" $(TESTS)/latency_fault.txt | head -n 6
	grep -q "^LATENCY FAIL: workload_6.944_3.0: baseline flag set: " $(TESTS)/latency_fault.txt
	grep -q "^LATENCY FAIL: calibrate_6.25_3.0: baseline words written: " $(TESTS)/latency_fault.txt
