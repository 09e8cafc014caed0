# Sonora-EMR implementation flow

THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
RTL_FILES ?= $(shell tclsh flow/rtl_files.tcl)
SDC_FUNC ?= sdc/sonora_func.sdc
export THREADS FLOW_HOME PDK_ROOT RTL_FILES SDC_FUNC

# ABC hangs with a long temporary folder
export TMPDIR := /tmp

BUILD := build/flow
STAGE := scripts/run_stage.sh
OPENROAD := openroad -no_splash -threads $(THREADS) -exit
SETTINGS := flow/settings.tcl flow/common.tcl

.PHONY: synth floorplan scan pdn place picture check-floorplan check-floorplan-fault ci-flow clean

synth:
	@$(STAGE) synth $(BUILD)/1_synth.v $(RTL_FILES) $(wildcard designs/sonora.json) \
	  flow/synth.tcl flow/rtl_files.tcl flow/settings.tcl -- yosys -c flow/synth.tcl

floorplan: synth
	@$(STAGE) floorplan $(BUILD)/2_floorplan.odb $(BUILD)/1_synth.v flow/floorplan.tcl $(SETTINGS) -- \
	  $(OPENROAD) flow/floorplan.tcl

scan: floorplan
	@$(STAGE) scan $(BUILD)/2_scan.odb $(BUILD)/2_floorplan.odb flow/scan_swap.tcl $(SETTINGS) -- \
	  $(OPENROAD) flow/scan_swap.tcl

pdn: scan
	@$(STAGE) pdn $(BUILD)/2_pdn.odb $(BUILD)/2_scan.odb flow/pdn.tcl $(SETTINGS) -- \
	  $(OPENROAD) flow/pdn.tcl

place: pdn
	@$(STAGE) place $(BUILD)/3_place.odb $(BUILD)/2_pdn.odb $(sort $(SDC_FUNC) $(wildcard sdc/*.sdc)) \
	  flow/place.tcl flow/scan_stitch.tcl $(SETTINGS) -- $(OPENROAD) flow/place.tcl

picture: place
	@$(STAGE) picture $(BUILD)/3_place.png $(BUILD)/3_place.odb flow/picture.tcl flow/picture.py $(SETTINGS) -- \
	  sh -c '$(OPENROAD) flow/picture.tcl && klayout -zz -rd shapes=$(BUILD)/3_place_shapes.txt -rd image=$(BUILD)/3_place.png -r flow/picture.py'

check-floorplan: place
	$(OPENROAD) scripts/check_floorplan.tcl

# The check must report the orientation of lane 1's bank, turned the wrong
# way in a copy of the placed database.
check-floorplan-fault: place
	$(OPENROAD) scripts/rotate_bank.tcl
	CHECK_ODB=$(BUILD)/fault/3_place.odb $(OPENROAD) scripts/check_floorplan.tcl | grep "FAIL memory_orientation"

ci-flow: place check-floorplan

clean:
	rm -rf $(BUILD)
