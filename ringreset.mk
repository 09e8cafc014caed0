# Ring reset tests

TESTS ?= build/tests

.PHONY: ring-reset-test ring-reset-test-fault

# A status read, a GAIN0 write with the sequencer stopped, each with
# rst_ring_n falling across the request's arrival, and status reads around
# scan starts, at 144 and 160 MHz
ring-reset-test:
	tests/ringreset/ring_reset_test.sh . $(TESTS)/ringreset

# Release 1.4's payload handling and status epoch, put back in a copy, must
# fail every part at both grades.
ring-reset-test-fault:
	mkdir -p $(TESTS)
	tests/ringreset/ring_reset_test.sh -fault release14 . $(TESTS)/ringreset_fault > $(TESTS)/ringreset_fault.txt; \
	  cat $(TESTS)/ringreset_fault.txt
	for grade in 144 160; do \
	  grep "^RINGRESET FAIL: table, $$grade MHz: [1-9][0-9]* of 40 reset moments lost noise word 0" $(TESTS)/ringreset_fault.txt \
	  && grep "^RINGRESET FAIL: settings, $$grade MHz: [1-9][0-9]* of 40 reset moments showed the reset values" $(TESTS)/ringreset_fault.txt \
	  && grep "^RINGRESET FAIL: epoch, $$grade MHz: [1-9][0-9]* of 32 status reads with bit 3 not the epoch" $(TESTS)/ringreset_fault.txt \
	  || exit 1; \
	done
