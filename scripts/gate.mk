# Layout gate of continuous integration, and its run on bad reports

.PHONY: check-layout-gate check-gate-bad-input check-connectivity-bad-input

check-layout-gate: $(abspath $(BUILD))/flow/reports/final_connectivity.txt
	python3 scripts/ci_layout_gate.py $(BUILD)/flow/reports signoff/pending

$(abspath $(BUILD))/flow/reports/final_connectivity.txt: $(abspath $(BUILD))/flow/final.odb flow/connectivity.tcl
	FLOW_DIR=$(abspath $(BUILD))/flow $(PNR_RUN) flow/connectivity.tcl > $(abspath $(BUILD))/flow/logs/connectivity.log 2>&1 || { tail -5 $(abspath $(BUILD))/flow/logs/connectivity.log; exit 1; }

# Negative hold, a router marker and two unrouted nets must each fail it
check-gate-bad-input:
	@if python3 scripts/ci_layout_gate.py tests/cases/layout_gate/bad tests/cases/layout_gate/empty_pending; then \
	    echo "layout gate: passed a bad input"; exit 1; \
	else \
	    echo "layout gate: failed on its bad input, as it should"; \
	fi

# The connectivity report on a copy of the final database with one wire, one
# supply pin and one macro's orientation broken must count each of them
GATE_BAD_DIR = $(abspath $(BUILD))/checks/layout_gate
check-connectivity-bad-input: $(abspath $(BUILD))/flow/final.odb
	@rm -rf $(GATE_BAD_DIR) && mkdir -p $(GATE_BAD_DIR)/reports
	@SOURCE_DIR=$(abspath $(BUILD))/flow FLOW_DIR=$(GATE_BAD_DIR) $(PNR_RUN) tests/cases/layout_gate/break_layout.tcl > $(GATE_BAD_DIR)/break.log 2>&1
	@FLOW_DIR=$(GATE_BAD_DIR) $(PNR_RUN) flow/connectivity.tcl > $(GATE_BAD_DIR)/connectivity.log 2>&1
	@cat $(GATE_BAD_DIR)/reports/final_connectivity.txt
	@if grep -q "^unrouted_nets 0$$\|^unconnected_supply_pins 0$$\|^illegal_macros 0$$" $(GATE_BAD_DIR)/reports/final_connectivity.txt; then \
	    echo "connectivity report: missed a fault of its bad input"; exit 1; \
	else \
	    echo "connectivity report: counted every fault of its bad input, as it should"; \
	fi
