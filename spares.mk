# Spare cells and control trees: the reach table and the faults of the
# control-net report and of the floorplan check's leaf count

CHECKS ?= build/checks

.PHONY: spare-reach spare-reach-fault control-nets-fault check-floorplan-leaves-fault

# Reach table of the signed-off layout, on the parasitics that it extracts
spare-reach: signoff_final
	mkdir -p $(CHECKS)
	SPARE_DB=$(BUILD)/8_final.odb SPARE_REPORT=$(CHECKS)/spare_reach.txt $(OPENROAD) scripts/spare_reach.tcl

# A reach of 1 um leaves every cluster without a leaf.
spare-reach-fault: signoff_final
	mkdir -p $(CHECKS)
	SPARE_DB=$(BUILD)/8_final.odb SPARE_REPORT=$(CHECKS)/spare_reach_fault.txt SPARE_REACH=1 $(OPENROAD) scripts/spare_reach.tcl | grep "^SPARE REACH FAIL: \([0-9]*\) of \1 clusters lack a leaf"

# A scan enable leaf moved behind an inverter pair of nine loads must fail
# the fanout, and behind a single inverter the polarity, in copies of the
# signed-off layout.
control-nets-fault: control-nets
	mkdir -p $(CHECKS)
	$(OPENROAD) scripts/plant_inverter_pair.tcl
	CONTROL_DB=$(BUILD)/fault/8_final_pair.odb CONTROL_MODE=shift CONTROL_NETS=scan_en \
	  CONTROL_SPEF=$(CONTROL_DIR)/control_nets_func.spef CONTROL_REPORT=$(CHECKS)/control_nets_pair.txt \
	  $(OPENROAD) scripts/control_nets.tcl | grep "^FAIL scan_en: 1 tree nets over the fanout of 8, worst fault_pair_1_net with 9 loads"
	CONTROL_FAULT=odd $(OPENROAD) scripts/plant_inverter_pair.tcl
	CONTROL_DB=$(BUILD)/fault/8_final_odd.odb CONTROL_MODE=shift CONTROL_NETS=scan_en \
	  CONTROL_SPEF=$(CONTROL_DIR)/control_nets_func.spef CONTROL_REPORT=$(CHECKS)/control_nets_odd.txt \
	  $(OPENROAD) scripts/control_nets.tcl | grep "^FAIL scan_en: [0-9]* sinks behind an odd number of inverters"

# Every leaf within reach of spare cluster 7 filled to eight loads in a copy
# of the placed database must fail the leaf count, with cluster 7 named.
check-floorplan-leaves-fault: place
	$(OPENROAD) scripts/fill_spare_leaves.tcl
	CHECK_ODB=$(BUILD)/fault/3_place_leaves.odb $(OPENROAD) scripts/check_floorplan.tcl \
	  | grep -E "^FAIL spare_leaves .*: clusters( [0-9]+)* 7( |$$)"

check-floorplan-fault: check-floorplan-leaves-fault
checks-fault: control-nets-fault spare-reach-fault
