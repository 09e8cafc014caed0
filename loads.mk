# Register load report: how often each register group loads on the workload run

LOAD_BUILD ?= build/loads
LOAD_THREADS ?= 4
PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: load-report load-report-fault

load-report:
	$(PYTHON) scripts/load_report.py --build $(LOAD_BUILD) --threads $(LOAD_THREADS)

# A probe left unconnected must be found before the bench is built, and a
# report register that never loads must fail the bench on the probed netlist.
load-report-fault:
	$(PYTHON) scripts/load_report.py --build $(LOAD_BUILD)/fault_probe --threads $(LOAD_THREADS) --fault drop-probe \
	  | grep "^LOADS FAIL: probe .* is not driven in the netlist"
	$(PYTHON) scripts/load_report.py --build $(LOAD_BUILD)/fault_hold --threads $(LOAD_THREADS) --fault hold-register \
	  | grep "^LOADS FAIL: the bench run .* did not pass"
