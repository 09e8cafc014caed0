# Own checks on the changed layout. The scan and floorplan checks read the
# change's gate list, so that the spares that it uses count as design cells.

CHANGE_CHECKS := $(CHECKS)/change
CHANGE_FLOP = $(shell awk '$$1 == "register" { print $$3 }' $(CHANGE_GATES))

.PHONY: change-check-scan change-check-scan-fault change-check-fourstate change-check-controller \
  change-check-floorplan change-check-floorplan-fault

change-check-scan: change-final
	CHECK_DIR=$(CHANGE_CHECKS) tclsh scripts/scan_shift.tcl $(CHANGE)/9_final.v $(CHANGE)/scan_chains.txt \
	  -gates $(CHANGE_GATES)

# Without the gate list the new flop is a spare on a chain, and with it a copy
# of the chain list that leaves the flop out must fail. The cut and the swap
# of release 1.1 must still fail on the changed netlist.
change-check-scan-fault: change-final
	mkdir -p $(CHANGE_CHECKS)
	tclsh scripts/scan_shift.tcl $(CHANGE)/9_final.v $(CHANGE)/scan_chains.txt \
	  | grep "^SCAN FAIL: spare flop $(CHANGE_FLOP) is listed in chain"
	awk -v flop=$(CHANGE_FLOP) '{ names = ""; count = 0; \
	  for (i = 4; i <= NF; i++) if ($$i != flop) { names = names " " $$i; count++ } \
	  print $$1, $$2, count names }' $(CHANGE)/scan_chains.txt > $(CHANGE_CHECKS)/chains_without_flop.txt
	tclsh scripts/scan_shift.tcl $(CHANGE)/9_final.v $(CHANGE_CHECKS)/chains_without_flop.txt -gates $(CHANGE_GATES) \
	  | grep "^SCAN FAIL: 1 scan flops are in no chain, first $(CHANGE_FLOP)$$"
	CHECK_DIR=$(CHANGE_CHECKS) tclsh scripts/scan_shift.tcl $(CHANGE)/9_final.v $(CHANGE)/scan_chains.txt \
	  -gates $(CHANGE_GATES) -cut 3 | grep "^SCAN FAIL: .* bits wrong"
	tclsh scripts/scan_shift.tcl $(CHANGE)/9_final.v $(CHANGE)/scan_chains.txt -gates $(CHANGE_GATES) -swap 5 \
	  | grep "^SCAN FAIL: .* links differ"

change-check-fourstate: change-synth change-final
	CHECK_DIR=$(CHANGE_CHECKS) tclsh scripts/fourstate.tcl $(CHANGE)/synth/1_synth.v
	CHECK_DIR=$(CHANGE_CHECKS) tclsh scripts/fourstate.tcl $(CHANGE)/9_final.v

change-check-controller: change-final
	CHECK_DIR=$(CHANGE_CHECKS) tclsh scripts/controller_check.tcl $(CHANGE)/9_final.v $(CHANGE)/scan_chains.txt

# The spare list stays release 1.1's, since the change moves no cell.
change-check-floorplan: change-final
	CHECK_ODB=$(CHANGE)/9_final.odb CHECK_GATES=$(CHANGE_GATES) $(OPENROAD) scripts/check_floorplan.tcl

# Faults on the changed layout: no gate list, so the used spares are off
# their ties; a copy of the gate list that names another net for the flop's
# scan input; a copy that leaves out a pin which the change connected; and a
# copy that also claims every spare of cluster 33, on which the most
# flip-flops depend, so that the spares left no longer reach them.
change-check-floorplan-fault: change-final
	mkdir -p $(CHANGE_CHECKS)
	CHECK_ODB=$(CHANGE)/9_final.odb $(OPENROAD) scripts/check_floorplan.tcl \
	  | grep "^FAIL spare_ties .* is not on a tie of its cluster"
	sed '/^cell $(CHANGE_FLOP) /s/ SCD=[^ ]*/ SCD=u_cent.previous[9]/' $(CHANGE_GATES) > $(CHANGE_CHECKS)/gates_other_net.txt
	CHECK_ODB=$(CHANGE)/9_final.odb CHECK_GATES=$(CHANGE_CHECKS)/gates_other_net.txt $(OPENROAD) scripts/check_floorplan.tcl \
	  | grep "^FAIL spare_used .*$(CHANGE_FLOP)/SCD is on u_cent.previous\[8\], the gate list says u_cent.previous\[9\]"
	sed '/^cell spare_7_a21oi_1_1 /s/ B1=[^ ]*//' $(CHANGE_GATES) > $(CHANGE_CHECKS)/gates_pin_left_out.txt
	CHECK_ODB=$(CHANGE)/9_final.odb CHECK_GATES=$(CHANGE_CHECKS)/gates_pin_left_out.txt $(OPENROAD) scripts/check_floorplan.tcl \
	  | grep "^FAIL spare_used .*spare_7_a21oi_1_1/B1 is on u_rpt._216_, the gate list leaves it on its tie"
	{ cat $(CHANGE_GATES); awk '$$1 ~ /^spare_33_/ { print "cell", $$1, $$2 }' $(BUILD)/spares.txt; } \
	  > $(CHANGE_CHECKS)/gates_cluster_taken.txt
	CHECK_ODB=$(CHANGE)/9_final.odb CHECK_GATES=$(CHANGE_CHECKS)/gates_cluster_taken.txt $(OPENROAD) scripts/check_floorplan.tcl \
	  | grep "^FAIL spare_spread"
