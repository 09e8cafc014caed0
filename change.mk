# Release 1.2: a metal-only change on release 1.1's signed-off layout. Release
# 1.1 is rebuilt by the stages above and must match the fingerprint of its
# signed-off GDS before the committed gate list is applied to a copy of it.

CHANGE ?= build/change
CHANGE_SRC := $(CHANGE)/src
CHANGE_PATCHES := eco/release12/rtl.patch eco/release12/bench.patch
CHANGE_GATES := eco/release12/gates.txt
CHANGE_RTL = $(addprefix $(CHANGE_SRC)/,$(RTL_FILES))
CHANGE_LAYERS ?= Metal3

.PHONY: change change-base change-base-fault change-src change-synth change-patch change-route change-import \
  change-final change-gds change-handoff change-signoff change-checks change-checks-fault change-mutants

change: change-gds

# Release 1.1 rebuilt from its commit must match the fingerprint of the GDS
# that was signed off, layer by layer
change-base: signoff_gds
	$(PYTHON) scripts/gds_fingerprint.py $(BUILD)/8_final.gds --top sonora --compare runs/release11_gds.txt

# One Metal2 rectangle of the top cell moved by 0.48 um in a copy must differ
# on Metal2 alone, and a byte copy with new dates must still match.
change-base-fault: signoff_gds
	mkdir -p $(CHECKS)
	$(PYTHON) scripts/gds_fault.py $(BUILD)/8_final.gds $(CHECKS)/base_moved.gds --move 10/0 --top sonora
	$(PYTHON) scripts/gds_fingerprint.py $(CHECKS)/base_moved.gds --top sonora --compare runs/release11_gds.txt \
	  | grep "^GDS DIFFER: 1 of [0-9]* layers differ: Metal2.drawing (10/0)$$"
	$(PYTHON) scripts/gds_fault.py $(BUILD)/8_final.gds $(CHECKS)/base_dated.gds --dates
	$(PYTHON) scripts/gds_fingerprint.py $(CHECKS)/base_dated.gds --top sonora --compare runs/release11_gds.txt \
	  | grep "^GDS MATCH: [0-9]* layers equal$$"

# The changed copy of the RTL, model and bench
change-src:
	@$(STAGE) change-src $(CHANGE_SRC)/designs/sonora.json $(RTL_FILES) model/sonora_model_pkg.sv \
	  tb/sonora_bench_pkg.sv tb/sonora_tb.sv designs/sonora.json $(CHANGE_PATCHES) scripts/change_src.sh -- \
	  scripts/change_src.sh $(CHANGE_SRC) $(CHANGE_PATCHES)

# Synthesis of the changed copy, to find what changed and as the reference
# for equivalence; nothing of it is placed
change-synth: change-src
	@$(STAGE) change-synth $(CHANGE)/synth/1_synth.v $(CHANGE_RTL) flow/synth.tcl flow/rtl_files.tcl flow/settings.tcl \
	  scripts/change_diff.py $(BUILD)/1_synth.v -- sh -c 'env FLOW_BUILD=$(CHANGE)/synth RTL_FILES="$(CHANGE_RTL)" \
	    YOSYS_MAX_THREADS=1 yosys -c flow/synth.tcl && \
	    python3 scripts/change_diff.py $(BUILD)/1_synth.v $(CHANGE)/synth/1_synth.v $(CHANGE_GATES)'

# The gate list on a copy of the signed-off database
change-patch: change-base change-synth
	@$(STAGE) change-patch $(CHANGE)/9_1_patch.odb $(BUILD)/8_final.odb $(BUILD)/scan_chains.txt $(CHANGE_GATES) \
	  flow/change_patch.tcl $(SETTINGS) -- sh -c 'CHANGE_DIR=$(CHANGE) CHANGE_BASE=$(BUILD)/8_final.odb \
	    CHANGE_CHAINS=$(BUILD)/scan_chains.txt CHANGE_GATES=$(CHANGE_GATES) $(OPENROAD) flow/change_patch.tcl'

# The changed nets routed on Metal1 up to CHANGE_LAYERS with every other wire
# held, in a scratch session from the DEF
change-route: change-patch
	@$(STAGE) change-route $(CHANGE)/9_2_route.def $(CHANGE)/9_1_patch.def $(CHANGE)/changed_nets.txt \
	  $(BUILD)/8_final.def flow/change_route.py flow/def_nets.py -- sh -c 'CHANGE_DIR=$(CHANGE) CHANGE_TOP_LAYER=$(CHANGE_LAYERS) \
	    CHANGE_BASE_DEF=$(BUILD)/8_final.def \
	    openroad -no_splash -python -exit flow/change_route.py'

# The new routing spliced into the patched DEF and read back
change-import: change-route
	@$(STAGE) change-import $(CHANGE)/9_3_splice.odb $(CHANGE)/9_1_patch.odb $(CHANGE)/9_2_route.def \
	  flow/change_splice.py flow/def_nets.py flow/change_import.tcl $(SETTINGS) -- sh -c 'python3 flow/change_splice.py \
	    $(CHANGE)/9_1_patch.def $(CHANGE)/9_2_route.def $(CHANGE)/changed_nets.txt $(CHANGE)/9_3_splice.def && \
	    CHANGE_DIR=$(CHANGE) $(OPENROAD) flow/change_import.tcl'

change-final: change-import
	@$(STAGE) change-final $(CHANGE)/9_final.odb $(CHANGE)/9_3_splice.odb flow/final.tcl $(SETTINGS) -- \
	  sh -c 'FLOW_BUILD=$(CHANGE) FINAL_INPUT=$(CHANGE)/9_3_splice.odb FINAL_NAME=9_final $(OPENROAD) flow/final.tcl'

change-gds: change-final
	@$(STAGE) change-gds $(CHANGE)/9_final.gds $(CHANGE)/9_final.odb flow/gds.py -- \
	  klayout -zz -r flow/gds.py -rd lyt=$(PLATFORM_DIR)/sg13g2.lyt -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
	  -rd lefs="$(GDS_LEFS)" -rd layouts="$(GDS_LAYOUTS)" \
	  -rd def_file=$(CHANGE)/9_final.def -rd top=sonora -rd output=$(CHANGE)/9_final.gds

# Hand-off views of the changed layout, as for release 1.1
change-handoff: change-gds
	@$(STAGE) change-handoff $(CHANGE)/handoff/sonora_pins.txt $(CHANGE)/9_final.odb $(CHANGE)/9_final.gds \
	  $(CHANGE)/9_final.v $(CHANGE)/scan_chains.txt $(BUILD_SDC) flow/handoff.tcl scripts/early_model.tcl $(SETTINGS) -- \
	  sh -c 'for step in $(HANDOFF_STEPS); do FLOW_BUILD=$(CHANGE) HANDOFF_STEP=$$step HANDOFF_DIR=$(CHANGE)/handoff \
	    HANDOFF_INPUT=$(CHANGE)/9_final.odb HANDOFF_GDS=$(CHANGE)/9_final.gds HANDOFF_NETLIST=$(CHANGE)/9_final.v \
	    $(OPENROAD) flow/handoff.tcl || exit 1; done'

# The new logic's mutants on the changed copy, each caught by the bench
change-mutants: change-src
	scripts/change_mutants.sh $(CHANGE_SRC) $(CHANGE)/mutants eco/release12/mutants/*.patch

# The change's sign-off, then its own checks; make fails if either does
change-signoff: change-handoff
	signoff run signoff/sonora_change.toml -D flow=$(BUILD) -D change=$(CHANGE) -j $(THREADS) $(CHANGE_SIGNOFF_FLAGS); \
	status=$$?; $(MAKE) change-checks || status=1; exit $$status

# Own checks on the changed layout
change-checks: change-check-scan change-check-fourstate change-check-controller change-check-clocks \
  change-check-floorplan change-check-tm2 change-check-lef change-check-liberty change-mutants change-report \
  change-control-nets change-paths

change-checks-fault: change-base-fault change-check-scan-fault change-check-floorplan-fault change-check-lef-fault

# A pin moved by 2 um in a copy of release 1.1's abstract must differ.
change-check-lef-fault: handoff
	$(PYTHON) scripts/lef_check.py $(BUILD)/handoff/sonora.lef $(BUILD)/8_final.gds $(BUILD)/8_final.odb \
	  --plant $(CHECKS) | grep "^LEF FAIL: [0-9]* items differ"
	$(PYTHON) scripts/lef_compare.py $(BUILD)/handoff/sonora.lef $(CHECKS)/sonora_planted.lef \
	  | grep "^LEF FAIL: 1 items differ from .*: pin "

.PHONY: change-check-clocks change-check-tm2 change-check-lef change-check-lef-fault change-check-liberty

change-check-clocks: change-final
	CHECK_DIR=$(CHECKS)/change tclsh scripts/clock_tree_check.tcl $(CHANGE)/9_final.odb

change-check-tm2: change-gds
	$(PYTHON) scripts/tm2_spacing.py $(CHANGE)/9_final.gds --top sonora

# The abstract and pin order must equal release 1.1's: the change keeps
# every pin and leaves the abstract's layers alone
change-check-lef: change-handoff handoff
	$(PYTHON) scripts/lef_check.py $(CHANGE)/handoff/sonora.lef $(CHANGE)/9_final.gds $(CHANGE)/9_final.odb
	$(PYTHON) scripts/lef_compare.py $(BUILD)/handoff/sonora.lef $(CHANGE)/handoff/sonora.lef
	cmp $(BUILD)/handoff/sonora_pins.txt $(CHANGE)/handoff/sonora_pins.txt

change-check-liberty: change-handoff
	status=0; for model in $(LIBERTY_MODELS); do \
	  FLOW_BUILD=$(CHANGE) LIBERTY_MODE=$${model%/*} LIBERTY_CORNER=$${model#*/} LIBERTY_ODB=$(CHANGE)/9_final.odb \
	    LIBERTY_WORK=$(CHECKS)/change $(OPENROAD) scripts/liberty_check.tcl || status=1; \
	done; exit $$status

include change_checks.mk

# Reports of the changed layout for its run record: the changed nets' routing
# against release 1.1, and the reset and scan enable trees
.PHONY: change-report change-control-nets

change-report: change-final
	python3 scripts/change_report.py $(BUILD)/8_final.def $(CHANGE)/9_final.def $(CHANGE)/changed_nets.txt \
	  $(CHANGE_GATES) | tee $(CHANGE)/reports/change_routes.txt

change-control-nets: change-final
	@$(STAGE) change-control-nets $(CHANGE)/reports/control_nets_shift.txt $(CHANGE)/9_final.odb $(BUILD_SDC) \
	  scripts/control_nets.tcl scripts/parasitics.tcl $(SETTINGS) -- \
	  sh -c 'CONTROL_DB=$(CHANGE)/9_final.odb CONTROL_MODE=func CONTROL_REPORT=$(CHANGE)/reports/control_nets_func.txt \
	    $(OPENROAD) scripts/control_nets.tcl && \
	    CONTROL_DB=$(CHANGE)/9_final.odb CONTROL_MODE=shift CONTROL_SPEF=$(CHANGE)/reports/control_nets_func.spef \
	    CONTROL_REPORT=$(CHANGE)/reports/control_nets_shift.txt $(OPENROAD) scripts/control_nets.tcl'

# Clock arrival and slack at every pin that the change touched, on both
# layouts, for the run record
CHANGE_PINS := spare_7_sdfrbpq_1_0/CLK spare_7_sdfrbpq_1_0/D spare_7_sdfrbpq_1_0/RESET_B spare_7_sdfrbpq_1_0/SCE \
  spare_7_sdfrbpq_1_0/SCD u_cent.peak\[6\]_reg/SCD u_cent.peak\[6\]_reg/CLK u_cent.previous\[9\]_reg/RESET_B \
  u_cent.previous\[10\]_reg/RESET_B u_cent.right\[11\]_reg/RESET_B u_cent.right\[8\]_reg/SCE \
  u_cent.right\[11\]_reg/SCE u_cent.right\[9\]_reg/SCE u_rpt.rpt_valid_reg/D u_rpt.waiting_valid_reg/D \
  u_rpt.rpt_data\[0\]_reg/D

.PHONY: change-paths
change-paths: change-handoff handoff
	for layout in $(BUILD)/8_final:$(BUILD) $(CHANGE)/9_final:$(CHANGE); do \
	  for scene in func/slow func/fast capture/slow capture/fast shift/slow shift/fast; do \
	    database=$${layout%:*}; folder=$${layout#*:}; mode=$${scene%/*}; corner=$${scene#*/}; \
	    PATHS_DB=$$database.odb PATHS_SPEF=$$folder/handoff/sonora_$$corner.spef PATHS_MODE=$$mode \
	      PATHS_CORNER=$$corner PATHS_PINS='$(CHANGE_PINS)' $(OPENROAD) scripts/change_paths.tcl \
	      > $(CHANGE)/reports/paths_$$(basename $$database)_$${mode}_$$corner.txt || exit 1; \
	  done; \
	done
	grep -h -A20 "^mode" $(CHANGE)/reports/paths_*.txt | grep -v "^\[" > $(CHANGE)/reports/change_paths.txt

# The change over release 1.1 around the report interface: added wires in
# black, removed ones in red
.PHONY: change-picture
change-picture: change-gds
	@$(STAGE) change-picture $(CHANGE)/9_final_change.png $(CHANGE)/9_final.gds $(BUILD)/8_final.gds \
	  scripts/change_picture.py -- klayout -zz -rd gds=$(CHANGE)/9_final.gds -rd base=$(BUILD)/8_final.gds \
	  -rd image=$(CHANGE)/9_final_change.png -rd box=1020,1040,1130,1220 -r scripts/change_picture.py
