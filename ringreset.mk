# Ring reset tests

TESTS ?= build/tests

.PHONY: ring-reset-test ring-reset-test-fault

# A status read, a GAIN0 write with the sequencer stopped, each with
# rst_ring_n falling across the request's arrival and at the copy's load and
# request edges, and status reads around scan starts, at 144 and 160 MHz
ring-reset-test:
	tests/ringreset/ring_reset_test.sh . $(TESTS)/ringreset

# Release 1.4's payload handling and status epoch, put back in a copy, must
# fail every part at both grades. On the same sources with the moments placed
# for the current ring node, the request guard must stop every part.
ring-reset-test-fault:
	mkdir -p $(TESTS)
	tests/ringreset/ring_reset_test.sh -fault release14 . $(TESTS)/ringreset_fault > $(TESTS)/ringreset_fault.txt; \
	  cat $(TESTS)/ringreset_fault.txt
	for grade in 144 160; do \
	  grep "^RINGRESET FAIL: table, $$grade MHz: [1-9][0-9]* of 42 reset moments lost noise word 0" $(TESTS)/ringreset_fault.txt \
	  && grep "^RINGRESET FAIL: settings, $$grade MHz: [1-9][0-9]* of 48 reset moments showed the reset values" $(TESTS)/ringreset_fault.txt \
	  && grep "^RINGRESET FAIL: epoch, $$grade MHz: [1-9][0-9]* of 32 status reads with bit 3 not the epoch" $(TESTS)/ringreset_fault.txt \
	  || exit 1; \
	done
	tests/ringreset/ring_reset_test.sh -fault request_edge . $(TESTS)/ringreset_fault_edge > $(TESTS)/ringreset_fault_edge.txt; \
	  cat $(TESTS)/ringreset_fault_edge.txt
	for grade in 144 160; do \
	  grep "^RINGRESET FAIL: table, $$grade MHz: tbl_req rose at clk_ring edge 8 of the frame, the moments are placed for edge 9" $(TESTS)/ringreset_fault_edge.txt \
	  && grep "^RINGRESET FAIL: settings, $$grade MHz: settings_req rose at clk_ring edge 8 of the frame, the moments are placed for edge 10" $(TESTS)/ringreset_fault_edge.txt \
	  && grep "^RINGRESET FAIL: epoch, $$grade MHz: tbl_req rose at clk_ring edge 8 of the frame, the moments are placed for edge 9" $(TESTS)/ringreset_fault_edge.txt \
	  || exit 1; \
	done
