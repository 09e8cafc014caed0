# Sonora-EMR implementation flow

THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
RTL_FILES ?= $(shell tclsh flow/rtl_files.tcl)
SDC_FUNC ?= sdc/sonora_func.sdc
# Speed grade that the layout is built and closed at (clk_dsp in MHz); both
# grades are signed off on it
GRADE_MHZ ?= 160
SONORA_MHZ := $(GRADE_MHZ)
export THREADS FLOW_HOME PDK_ROOT RTL_FILES SDC_FUNC SONORA_MHZ

# ABC hangs with a long temporary folder
export TMPDIR := /tmp

# FLOW_BUILD moves the whole build, for runs side by side
FLOW_BUILD ?= build/flow
BUILD := $(FLOW_BUILD)
export FLOW_BUILD
STAGE := scripts/run_stage.sh
OPENROAD := openroad -no_splash -threads $(THREADS) -exit
SETTINGS := flow/settings.tcl flow/common.tcl sdc/sonora_grade.tcl

all: signoff_gds

BUILD_SDC := $(sort $(SDC_FUNC) $(wildcard sdc/*.sdc) sdc/sonora_grade.tcl)

.PHONY: all synth floorplan scan pdn place_global spares place cts_tree cts global_route route final gds views eco signoff_final signoff_gds handoff step-record clock-report control-nets picture picture-routed check-floorplan check-floorplan-fault ci-flow clean

# One thread, since ABC's results come back in a different order otherwise
synth:
	@$(STAGE) synth $(BUILD)/1_synth.v $(RTL_FILES) \
	  flow/synth.tcl flow/rtl_files.tcl flow/settings.tcl -- env YOSYS_MAX_THREADS=1 yosys -c flow/synth.tcl

floorplan: synth
	@$(STAGE) floorplan $(BUILD)/2_floorplan.odb $(BUILD)/1_synth.v flow/floorplan.tcl $(SETTINGS) -- \
	  $(OPENROAD) flow/floorplan.tcl

scan: floorplan
	@$(STAGE) scan $(BUILD)/2_scan.odb $(BUILD)/2_floorplan.odb flow/scan_swap.tcl $(SETTINGS) -- \
	  $(OPENROAD) flow/scan_swap.tcl

pdn: scan
	@$(STAGE) pdn $(BUILD)/2_pdn.odb $(BUILD)/2_scan.odb flow/pdn.tcl $(SETTINGS) -- \
	  $(OPENROAD) flow/pdn.tcl

place_global: pdn
	@$(STAGE) place_global $(BUILD)/3_1_place.odb $(BUILD)/2_pdn.odb $(BUILD_SDC) \
	  flow/place_global.tcl flow/scan_stitch.tcl $(SETTINGS) -- $(OPENROAD) flow/place_global.tcl

spares: place_global
	@$(STAGE) spares $(BUILD)/3_2_spares.odb $(BUILD)/3_1_place.odb flow/spares.tcl $(SETTINGS) -- \
	  $(OPENROAD) flow/spares.tcl

place: spares
	@$(STAGE) place $(BUILD)/3_place.odb $(BUILD)/3_2_spares.odb $(BUILD_SDC) \
	  flow/place.tcl flow/control_trees.tcl $(SETTINGS) -- $(OPENROAD) flow/place.tcl

cts_tree: place
	@$(STAGE) cts_tree $(BUILD)/4_1_cts.odb $(BUILD)/3_place.odb $(BUILD_SDC) flow/cts.tcl $(SETTINGS) -- \
	  $(OPENROAD) flow/cts.tcl

# Timing repair after the tree, one mode a session, in this order
cts: cts_tree
	@$(STAGE) cts $(BUILD)/4_cts.odb $(BUILD)/4_1_cts.odb $(BUILD_SDC) flow/cts_repair.tcl $(SETTINGS) -- \
	  sh -c 'REPAIR_MODE=func REPAIR_INPUT=$(BUILD)/4_1_cts.odb REPAIR_OUTPUT=$(BUILD)/4_2_cts.odb $(OPENROAD) flow/cts_repair.tcl && \
	    REPAIR_MODE=capture REPAIR_INPUT=$(BUILD)/4_2_cts.odb REPAIR_OUTPUT=$(BUILD)/4_3_cts.odb $(OPENROAD) flow/cts_repair.tcl && \
	    REPAIR_MODE=shift REPAIR_INPUT=$(BUILD)/4_3_cts.odb REPAIR_OUTPUT=$(BUILD)/4_cts.odb $(OPENROAD) flow/cts_repair.tcl'

global_route: cts
	@$(STAGE) global_route $(BUILD)/5_1_grt.odb $(BUILD)/4_cts.odb $(BUILD_SDC) flow/global_route.tcl $(SETTINGS) -- \
	  $(OPENROAD) flow/global_route.tcl

route: global_route
	@$(STAGE) route $(BUILD)/5_route.odb $(BUILD)/5_1_grt.odb flow/detail_route.tcl $(SETTINGS) -- \
	  $(OPENROAD) flow/detail_route.tcl

final: route
	@$(STAGE) final $(BUILD)/6_final.odb $(BUILD)/5_route.odb flow/final.tcl $(SETTINGS) -- \
	  sh -c 'FINAL_INPUT=$(BUILD)/5_route.odb FINAL_NAME=6_final $(OPENROAD) flow/final.tcl'

PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MASTERS := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
GDS_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_MASTERS:%=$(SRAM_DIR)/lef/%.lef)
GDS_LAYOUTS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(SRAM_MASTERS:%=$(SRAM_DIR)/gds/%.gds)

gds: final
	@$(STAGE) gds $(BUILD)/6_final.gds $(BUILD)/6_final.odb flow/gds.py -- \
	  klayout -zz -r flow/gds.py -rd lyt=$(PLATFORM_DIR)/sg13g2.lyt -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
	  -rd lefs="$(GDS_LEFS)" -rd layouts="$(GDS_LAYOUTS)" \
	  -rd def_file=$(BUILD)/6_final.def -rd top=sonora -rd output=$(BUILD)/6_final.gds

# The signed-off layout: the ECO's database, its netlist and its GDS
signoff_final: eco
	@$(STAGE) signoff_final $(BUILD)/8_final.odb $(BUILD)/7_eco.odb flow/final.tcl $(SETTINGS) -- \
	  sh -c 'FINAL_INPUT=$(BUILD)/7_eco.odb FINAL_NAME=8_final $(OPENROAD) flow/final.tcl'

signoff_gds: signoff_final
	@$(STAGE) signoff_gds $(BUILD)/8_final.gds $(BUILD)/8_final.odb flow/gds.py -- \
	  klayout -zz -r flow/gds.py -rd lyt=$(PLATFORM_DIR)/sg13g2.lyt -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
	  -rd lefs="$(GDS_LEFS)" -rd layouts="$(GDS_LAYOUTS)" \
	  -rd def_file=$(BUILD)/8_final.def -rd top=sonora -rd output=$(BUILD)/8_final.gds

# Parasitics of the routed layout for the ECO's first round
views: final
	@$(STAGE) views $(BUILD)/views/sonora.spef $(BUILD)/6_final.odb flow/views.tcl $(SETTINGS) -- \
	  sh -c 'VIEW_INPUT=$(BUILD)/6_final.odb VIEW_DIR=$(BUILD)/views $(OPENROAD) flow/views.tcl'

# Hand-off views of the signed-off layout: parasitics first, then one
# session a mode and corner for the late and early timing models, and one a
# grade and mode for the constraints
HANDOFF_STEPS := extract model_func_slow model_func_typ model_func_fast model_shift_slow model_shift_fast \
  sdc_func_144 sdc_shift_144 sdc_capture_144 sdc_func_160 sdc_shift_160 sdc_capture_160 abstract pins

handoff: signoff_gds
	@$(STAGE) handoff $(BUILD)/handoff/sonora_pins.txt $(BUILD)/8_final.odb $(BUILD)/8_final.gds $(BUILD)/8_final.v \
	  $(BUILD)/scan_chains.txt $(BUILD_SDC) flow/handoff.tcl scripts/early_model.tcl $(SETTINGS) -- \
	  sh -c 'for step in $(HANDOFF_STEPS); do HANDOFF_STEP=$$step HANDOFF_DIR=$(BUILD)/handoff \
	    HANDOFF_INPUT=$(BUILD)/8_final.odb HANDOFF_GDS=$(BUILD)/8_final.gds HANDOFF_NETLIST=$(BUILD)/8_final.v \
	    $(OPENROAD) flow/handoff.tcl || exit 1; done'

# Timing ECO on the routed layout: functional mode, shift, and functional
# mode again on the wires that the first two rounds routed anew
eco: views
	@$(STAGE) eco $(BUILD)/7_eco.odb $(BUILD)/6_final.odb $(BUILD_SDC) flow/eco.tcl $(SETTINGS) -- \
	  sh -c 'ECO_MODE=func ECO_INPUT=$(BUILD)/6_final.odb ECO_OUTPUT=$(BUILD)/7_1_eco.odb $(OPENROAD) flow/eco.tcl && \
	    ECO_MODE=shift ECO_INPUT=$(BUILD)/7_1_eco.odb ECO_OUTPUT=$(BUILD)/7_2_eco.odb $(OPENROAD) flow/eco.tcl && \
	    ECO_MODE=func ECO_INPUT=$(BUILD)/7_2_eco.odb ECO_OUTPUT=$(BUILD)/7_eco.odb $(OPENROAD) flow/eco.tcl'

# Cells, area, worst slack at both corners and failing endpoint classes of
# each stage database, for the step records
step-record: signoff_final
	scripts/step_record.sh $(BUILD) build/steps

# Clock arrivals and slack of the routed layout, with extracted parasitics
clock-report: final
	@$(STAGE) clock-report $(BUILD)/reports/final_clocks_capture.txt $(BUILD)/6_final.odb $(BUILD_SDC) \
	  flow/clock_report.tcl $(SETTINGS) -- \
	  sh -c 'for mode in func capture shift; do REPORT_MODE=$$mode $(OPENROAD) flow/clock_report.tcl || exit 1; done'

# Reset and scan enable trees of the signed-off layout: the resets in
# functional mode, scan_en and the ring's reset select in shift, on the
# parasitics that the first session extracts
CONTROL_DIR := $(BUILD)/reports
control-nets: signoff_final
	@$(STAGE) control-nets $(CONTROL_DIR)/control_nets_shift.txt $(BUILD)/8_final.odb $(BUILD_SDC) \
	  scripts/control_nets.tcl scripts/parasitics.tcl $(SETTINGS) -- \
	  sh -c 'CONTROL_DB=$(BUILD)/8_final.odb CONTROL_MODE=func CONTROL_REPORT=$(CONTROL_DIR)/control_nets_func.txt \
	    $(OPENROAD) scripts/control_nets.tcl && \
	    CONTROL_DB=$(BUILD)/8_final.odb CONTROL_MODE=shift CONTROL_SPEF=$(CONTROL_DIR)/control_nets_func.spef \
	    CONTROL_REPORT=$(CONTROL_DIR)/control_nets_shift.txt $(OPENROAD) scripts/control_nets.tcl'

picture: place
	@$(STAGE) picture $(BUILD)/3_place.png $(BUILD)/3_place.odb flow/picture.tcl flow/picture.py $(SETTINGS) -- \
	  sh -c '$(OPENROAD) flow/picture.tcl && klayout -zz -rd shapes=$(BUILD)/3_place_shapes.txt -rd image=$(BUILD)/3_place.png -r flow/picture.py'

# Picture of the signed-off layout
picture-routed: signoff_gds
	@$(STAGE) picture-routed $(BUILD)/8_final.png $(BUILD)/8_final.gds flow/picture_routed.py -- \
	  klayout -zz -rd gds=$(BUILD)/8_final.gds -rd image=$(BUILD)/8_final.png -r flow/picture_routed.py

check-floorplan: place
	$(OPENROAD) scripts/check_floorplan.tcl

# The check must report the orientation of lane 1's bank, turned the wrong
# way in a copy of the placed database, and the reach of the spares in
# another copy without the cluster that the most flip-flops depend on.
check-floorplan-fault: place
	$(OPENROAD) scripts/rotate_bank.tcl
	CHECK_ODB=$(BUILD)/fault/3_place.odb $(OPENROAD) scripts/check_floorplan.tcl | grep "FAIL memory_orientation"
	$(OPENROAD) scripts/drop_spare_cluster.tcl
	CHECK_ODB=$(BUILD)/fault/3_place_spares.odb $(OPENROAD) scripts/check_floorplan.tcl | grep "FAIL spare_spread"

ci-flow: place check-floorplan

clean:
	rm -rf $(BUILD)

include checks.mk
include spares.mk
include loads.mk
include tests.mk
include lanes.mk
include power.mk
include gating.mk
include grade.mk
include ringreset.mk
include latency.mk
