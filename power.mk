# Workload power by group, unit and part of the clock network: on the
# sign-off's own figures, and estimated on a flow stage before routing

POWER_DIR ?= build/power
SIGNOFF_DIR ?= build/signoff/sonora
PYTHON ?= $(or $(PYTHON_EXE),python3)
POWER_OPENROAD := openroad -no_splash -threads $(THREADS) -exit

.PHONY: power-report power-report-fault power-estimate power-estimate-fault

# Every input must be there, or the target fails with its verdict line.
power_need = @for file in $(1); do test -r $$file || { echo "POWER FAIL: cannot read $$file"; exit 1; }; done; \
  for tool in $(2); do command -v $$tool >/dev/null || { echo "POWER FAIL: $$tool is not installed"; exit 1; }; done

SIGNOFF_POWER_INPUTS := $(SIGNOFF_DIR)/report.json $(SIGNOFF_DIR)/power/instances.tsv $(SIGNOFF_DIR)/layout/final.odb \
  $(SIGNOFF_DIR)/parasitics/slow_1p08V_125C.spef $(SIGNOFF_DIR)/activity/activity.tcl

power-report:
	$(call power_need,$(SIGNOFF_POWER_INPUTS),openroad $(PYTHON))
	$(PYTHON) scripts/power_report.py --instances $(SIGNOFF_DIR)/power/instances.tsv \
	  --db $(SIGNOFF_DIR)/layout/final.odb --spef $(SIGNOFF_DIR)/parasitics/slow_1p08V_125C.spef \
	  --activity $(SIGNOFF_DIR)/activity/activity.tcl --work $(POWER_DIR)/signoff \
	  --figures $(SIGNOFF_DIR)/report.json --label "the signed-off layout in $(SIGNOFF_DIR)" --output $(POWER_DIR)/report.txt

# A leaf buffer renamed on reading must stop the report.
power-report-fault: power-report
	$(PYTHON) scripts/power_report.py --instances $(SIGNOFF_DIR)/power/instances.tsv \
	  --db $(SIGNOFF_DIR)/layout/final.odb --activity $(SIGNOFF_DIR)/activity/activity.tcl \
	  --work $(POWER_DIR)/fault --network $(POWER_DIR)/signoff/network.tsv \
	  --rename clk_dsp_regs_l1_0=clk_dsp_regs_leaf_0 | grep "^POWER FAIL: 1 clock cells match no part"

# The stage's own netlist runs the workload, and its activity goes onto the
# placed wires' estimate.
STAGE_NAME = $(basename $(notdir $(STAGE_DB)))
STAGE_DIR = $(POWER_DIR)/$(STAGE_NAME)

power-estimate:
	@test -n "$(STAGE_DB)" || { echo "POWER FAIL: STAGE_DB is not set"; exit 1; }
	$(call power_need,$(STAGE_DB),openroad yosys verilator $(PYTHON))
	mkdir -p $(STAGE_DIR)
	ESTIMATE_STEP=netlist ESTIMATE_DB=$(STAGE_DB) ESTIMATE_DIR=$(STAGE_DIR) $(POWER_OPENROAD) flow/power_estimate.tcl \
	  > $(STAGE_DIR)/netlist.log 2>&1 || { tail -5 $(STAGE_DIR)/netlist.log; echo "POWER FAIL: no netlist of $(STAGE_DB)"; exit 1; }
	$(PYTHON) scripts/power_activity.py --netlist $(STAGE_DIR)/netlist.v --work $(STAGE_DIR)/simulation \
	  --output $(STAGE_DIR)/activity.tsv
	ESTIMATE_STEP=power ESTIMATE_DB=$(STAGE_DB) ESTIMATE_DIR=$(STAGE_DIR) ESTIMATE_ACTIVITY=$(STAGE_DIR)/activity.tsv \
	  $(POWER_OPENROAD) flow/power_estimate.tcl > $(STAGE_DIR)/estimate.log 2>&1 \
	  || { tail -5 $(STAGE_DIR)/estimate.log; echo "POWER FAIL: no estimate of $(STAGE_DB)"; exit 1; }
	grep "^POWER ESTIMATE" $(STAGE_DIR)/estimate.log
	$(PYTHON) scripts/power_report.py --instances $(STAGE_DIR)/instances.tsv --db $(STAGE_DB) \
	  --activity $(STAGE_DIR)/activity.tsv --work $(STAGE_DIR) --label "$(STAGE_DB), wires estimated from placement" \
	  --output $(STAGE_DIR)/report.txt

# The report flip-flops of the stage's netlist, their D inputs tied low in a
# copy, must fail the workload and so the estimate.
power-estimate-fault:
	@test -n "$(STAGE_DB)" || { echo "POWER FAIL: STAGE_DB is not set"; exit 1; }
	$(call power_need,$(STAGE_DB),openroad yosys verilator $(PYTHON))
	mkdir -p $(STAGE_DIR)_fault
	ESTIMATE_STEP=netlist ESTIMATE_DB=$(STAGE_DB) ESTIMATE_DIR=$(STAGE_DIR)_fault $(POWER_OPENROAD) flow/power_estimate.tcl \
	  > $(STAGE_DIR)_fault/netlist.log 2>&1 || { tail -5 $(STAGE_DIR)_fault/netlist.log; echo "POWER FAIL: no netlist of $(STAGE_DB)"; exit 1; }
	$(PYTHON) scripts/power_activity.py --netlist $(STAGE_DIR)_fault/netlist.v --work $(STAGE_DIR)_fault/simulation \
	  --output $(STAGE_DIR)_fault/activity.tsv --break-unit u_rpt | grep "^POWER FAIL: the +test=workload run"
