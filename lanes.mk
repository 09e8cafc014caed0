# Lane tests

TESTS ?= build/tests

.PHONY: lane-test lane-test-fault

# The lane against release 1.3's in lock step, four seeds of 20,000 sets, and
# the error and tap update stages from forced states
lane-test:
	tests/lanes/lane_test.sh . $(TESTS)/lanes

# The product's carry left out of the accumulator must fail the lock step,
# and a tap saturated low whatever its carry the lock step and the stages.
lane-test-fault:
	tests/lanes/lane_test.sh -fault product_carry . $(TESTS)/lanes_fault_carry \
	  | grep "^LANES FAIL: 1 2 3 4$$"
	tests/lanes/lane_test.sh -fault tap_saturation . $(TESTS)/lanes_fault_saturation \
	  | grep "^LANES FAIL: 1 2 3 4 stages$$"
