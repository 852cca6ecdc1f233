# Scan shift, reset, threshold mix and clock arrival checks, and a run of each on a bad input

OWN_DIR := $(abspath $(BUILD))/checks
OWN_FLOW := $(abspath $(BUILD))/flow
OWN_LAYOUT ?= $(firstword $(wildcard $(OWN_FLOW)/final.def $(OWN_FLOW)/eco.def $(OWN_FLOW)/route.def) $(OWN_FLOW)/place.def)

.PHONY: own-checks check-scan check-xprop check-slvt check-clock-arrival check-own-bad-inputs

# Each check runs even when one before it fails
own-checks:
	@failed=""; \
	for check in check-scan check-xprop check-slvt check-clock-arrival; do \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks: failed:$$failed"; exit 1; fi; \
	echo "own-checks: all passed"

# Scan shift simulation of CHECK_NETLIST, such as the routed one, else the placed netlist
SCAN_NETLIST ?= $(if $(CHECK_NETLIST),$(abspath $(CHECK_NETLIST)),$(OWN_FLOW)/place.v)
SCAN_CELL_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA, \
    $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
SCAN_MODELS = $(OWN_DIR)/scan/cells.v tests/scan/scan_tb.sv $(wildcard model/*.sv)

# Cell models come from the Liberty functions. The clock gate has none there, so it is
# skipped and its model in model/ stands in.
$(OWN_DIR)/scan/cells.v: $(PLATFORM_DIR)/memories.txt
	@mkdir -p $(@D)
	TMPDIR=/tmp yosys -q -p "$(foreach lib,$(SCAN_CELL_LIBS),read_liberty -overwrite -ignore_miss_func $(lib);) write_verilog -noattr $@.new"
	@if grep -q "^module ICG" $@.new; then echo "scan: the cell models define a clock gate"; exit 1; fi
	mv $@.new $@

# The C++ is built without optimization, which halves the build of the full netlist.
SCAN_VERILATE = verilator --binary --timing --top-module scan_tb -j 4 --build-jobs 4 \
    -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

# Shift simulation of netlist $(1) in folder $(2)
define scan_run
	@rm -rf $(2)
	@mkdir -p $(2)
	python3 scripts/scan_shift.py plan $(1) $(2)/plan.json $(2)/extra_cells.v
	@echo "scan: building the simulation of $(1) (about 5 minutes)"
	@$(SCAN_VERILATE) -Mdir $(2)/obj -o scan_sim $(SCAN_MODELS) $(2)/extra_cells.v $(1) \
	    > $(2)/build.log 2>&1 || { tail -20 $(2)/build.log; exit 1; }
	@$(2)/obj/scan_sim $$(python3 scripts/scan_shift.py plusargs $(2)/plan.json) +verilator+rand+reset+2 \
	    +verilator+seed+7 > $(2)/shift.log 2>&1 || { tail -20 $(2)/shift.log; exit 1; }
	python3 scripts/scan_shift.py judge $(2)/plan.json $(2)/shift.log
endef

check-scan: $(OWN_DIR)/scan/cells.v
	@test -f $(SCAN_NETLIST) || { echo "scan: FAIL no netlist at $(SCAN_NETLIST)"; exit 1; }
	$(call scan_run,$(SCAN_NETLIST),$(OWN_DIR)/scan/run)

# Four-state reset simulation of the RTL
XPROP_FILES = $(RTL_FILES) $(wildcard model/*.sv) tests/xprop/xprop_tb.sv

check-xprop:
	@mkdir -p $(OWN_DIR)/xprop
	@printf "%s\n" $(XPROP_FILES) > $(OWN_DIR)/xprop/design.f
	$(XPROP_RUN) $(OWN_DIR)/xprop/design.f > $(OWN_DIR)/xprop/design.log 2>&1 || { cat $(OWN_DIR)/xprop/design.log; exit 1; }
	@cat $(OWN_DIR)/xprop/design.log
	@grep -q "^XPROP PASS" $(OWN_DIR)/xprop/design.log || { echo "xprop: FAIL the bench did not finish"; exit 1; }

# SLVT share
check-slvt:
	python3 scripts/check_slvt.py $(OWN_LAYOUT)

# Clock arrival at the slow corner, on the routed layout once there is one. The SPEF beside
# the DEF is read, and placement estimates stand in without one. The final DEF only adds
# fill to the ECO's, so the ECO's SPEF serves it.
CLOCK_DEF ?= $(OWN_LAYOUT)
CLOCK_SPEF ?= $(firstword $(wildcard $(basename $(CLOCK_DEF)).spef $(if $(filter %/final.def,$(CLOCK_DEF)),$(OWN_FLOW)/eco.spef)))
CLOCK_SDC ?= $(abspath constraints/func.sdc)
CLOCK_VIEWER ?= openroad -no_init -no_splash -exit

check-clock-arrival:
	@mkdir -p $(OWN_DIR)/clock_arrival
	CLOCK_DEF=$(abspath $(CLOCK_DEF)) CLOCK_SPEF="$(CLOCK_SPEF)" CLOCK_SDC="$(CLOCK_SDC)" \
	    $(CLOCK_VIEWER) scripts/check_clock_arrival.tcl > $(OWN_DIR)/clock_arrival/check.log 2>&1; \
	    status=$$?; grep "^clock_arrival:\|ERROR\|Error" $(OWN_DIR)/clock_arrival/check.log; exit $$status

# Bad inputs. Each target below passes only when its check fails on the bad input with
# the expected message, so a check that fails for some other reason is caught too.
BAD_DIR = $(OWN_DIR)/bad_inputs
BAD_TARGETS = bad-input-scan bad-input-xprop bad-input-slvt bad-input-clock-arrival bad-input-hold-breakdown bad-input-timing-correlation

.PHONY: check-own-bad-inputs $(BAD_TARGETS) scan-broken-chain

check-own-bad-inputs:
	@failed=""; \
	for target in $(BAD_TARGETS); do \
	    $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "check-own-bad-inputs: not failed as expected:$$failed"; exit 1; fi; \
	echo "check-own-bad-inputs: every check failed on its bad input"

# Log $(1) must hold a line matching $(2), the failure the bad input should cause
define expect_failure
	@grep -E "$(2)" $(1) | head -5
	@grep -qE "$(2)" $(1) || { tail -20 $(1); echo "$@: the check did not fail as expected"; exit 1; }
endef

# A copy of the netlist with one SI pin on another chain's net
bad-input-scan: $(OWN_DIR)/scan/cells.v
	@mkdir -p $(BAD_DIR)
	python3 tests/cases/scan/break_chain.py $(SCAN_NETLIST) $(BAD_DIR)/broken_chain.v
	@if $(MAKE) --no-print-directory scan-broken-chain > $(BAD_DIR)/scan.log 2>&1; then \
	    echo "$@: the scan check passed a broken chain"; exit 1; fi
	$(call expect_failure,$(BAD_DIR)/scan.log,^scan: FAIL chain)

scan-broken-chain:
	$(call scan_run,$(BAD_DIR)/broken_chain.v,$(BAD_DIR)/scan)

# The RTL with one valid register of the ports left without its reset
bad-input-xprop:
	@rm -rf $(BAD_DIR)/xprop
	@mkdir -p $(BAD_DIR)/xprop
	cp -r rtl $(BAD_DIR)/xprop/
	patch -s -p1 -d $(BAD_DIR)/xprop < tests/cases/xprop/port_valid_no_reset.patch
	@printf "%s\n" $(patsubst rtl/%,$(BAD_DIR)/xprop/rtl/%,$(XPROP_FILES)) > $(BAD_DIR)/xprop/design.f
	@if $(XPROP_RUN) $(BAD_DIR)/xprop/design.f > $(BAD_DIR)/xprop.log 2>&1; then \
	    echo "$@: the reset check passed a register without reset"; exit 1; fi
	$(call expect_failure,$(BAD_DIR)/xprop.log,XPROP .* is x)

bad-input-slvt:
	@mkdir -p $(BAD_DIR)
	@if python3 scripts/check_slvt.py tests/cases/slvt/netlist.v > $(BAD_DIR)/slvt.log 2>&1; then \
	    cat $(BAD_DIR)/slvt.log; echo "$@: the SLVT check passed too many SLVT cells"; exit 1; fi
	$(call expect_failure,$(BAD_DIR)/slvt.log,^check_slvt: FAIL .*SLVT)

# The small bank layout passes as drawn, and fails with one SRAM clock pin moved to the
# registers' leaf, so the failure comes from the arrival and not from the setup.
clock_case = CLOCK_DEF=$(abspath tests/cases/clock_arrival/$(1)) CLOCK_SPEF= \
    CLOCK_SDC=$(abspath tests/cases/clock_arrival/clocks.sdc) $(CLOCK_VIEWER) scripts/check_clock_arrival.tcl

bad-input-clock-arrival:
	@mkdir -p $(BAD_DIR)
	@$(call clock_case,bank.def) > $(BAD_DIR)/clock_arrival_good.log 2>&1 || { \
	    cat $(BAD_DIR)/clock_arrival_good.log; echo "$@: the check failed the bank case as drawn"; exit 1; }
	@grep "^clock_arrival: bank" $(BAD_DIR)/clock_arrival_good.log
	@if $(call clock_case,late_sram.def) > $(BAD_DIR)/clock_arrival.log 2>&1; then \
	    echo "$@: the clock arrival check passed a late SRAM pin"; exit 1; fi
	$(call expect_failure,$(BAD_DIR)/clock_arrival.log,^clock_arrival: FAIL bank)
