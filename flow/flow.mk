# Synthesis and layout of roseburg_swc through placement

FLOW_DIR := $(abspath $(BUILD))/flow
PLATFORM_DIR := $(abspath $(BUILD))/platform/asap7
RTL_FILES ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
NETLIST := $(FLOW_DIR)/synth/roseburg_swc.v
STAMPS := $(FLOW_DIR)/stamps

FUNC_SDC := $(abspath constraints/func.sdc)
export PLATFORM_DIR FLOW_DIR THREADS NETLIST FUNC_SDC

STAGE_SCRIPTS := flow/open.tcl flow/settings.tcl constraints/func.sdc

.PHONY: platform synth floorplan floorplan-check place FORCE

platform: $(PLATFORM_DIR)/memories.txt
synth: $(NETLIST)
floorplan: $(FLOW_DIR)/grid.odb
floorplan-check: $(FLOW_DIR)/reports/floorplan_check.txt
place: $(FLOW_DIR)/place.def

# A stage depends on a stamp of its inputs' hashes, rewritten only when they change, so it
# is redone when the content of an input changes and not when only its date does.
define content_stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Run a layout stage, keeping its log
define layout_stage
	@mkdir -p $(FLOW_DIR)/logs
	@echo "layout: $(1)"
	@$(PNR_RUN) flow/$(1).tcl > $(FLOW_DIR)/logs/$(1).log 2>&1 || { tail -20 $(FLOW_DIR)/logs/$(1).log; exit 1; }
endef

$(STAMPS)/platform.sha: flow/setup_platform.sh FORCE
	$(content_stamp)
$(PLATFORM_DIR)/memories.txt: $(STAMPS)/platform.sha
	flow/setup_platform.sh $(PLATFORM_DIR)

$(STAMPS)/synth.sha: $(RTL_FILES) constraints/func.sdc tools/synth.tcl $(PLATFORM_DIR)/memories.txt FORCE
	$(content_stamp)
$(NETLIST): $(STAMPS)/synth.sha
	@mkdir -p $(FLOW_DIR)/synth $(FLOW_DIR)/logs
	@echo "synthesis"
	@rm -rf $(FLOW_DIR)/synth/stages
	@$(SYNTH_RUN) roseburg_swc $(FLOW_DIR)/synth $(FUNC_SDC) $(RTL_FILES) > $(FLOW_DIR)/logs/synth.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(FLOW_DIR)/logs/synth.log

$(STAMPS)/floorplan.sha: $(NETLIST) flow/floorplan.tcl $(STAGE_SCRIPTS) FORCE
	$(content_stamp)
$(FLOW_DIR)/floorplan.odb: $(STAMPS)/floorplan.sha
	$(call layout_stage,floorplan)
	@grep -h "^floorplan:" $(FLOW_DIR)/logs/floorplan.log

$(STAMPS)/pins.sha: $(FLOW_DIR)/floorplan.odb flow/pins.tcl $(STAGE_SCRIPTS) FORCE
	$(content_stamp)
$(FLOW_DIR)/pins.odb: $(STAMPS)/pins.sha
	$(call layout_stage,pins)

$(STAMPS)/grid.sha: $(FLOW_DIR)/pins.odb flow/grid.tcl $(STAGE_SCRIPTS) FORCE
	$(content_stamp)
$(FLOW_DIR)/grid.odb: $(STAMPS)/grid.sha
	$(call layout_stage,grid)

$(STAMPS)/floorplan_check.sha: $(FLOW_DIR)/grid.odb flow/floorplan_check.tcl $(STAGE_SCRIPTS) FORCE
	$(content_stamp)
$(FLOW_DIR)/reports/floorplan_check.txt: $(STAMPS)/floorplan_check.sha
	$(call layout_stage,floorplan_check)
	@cat $@

$(STAMPS)/scan_swap.sha: $(FLOW_DIR)/grid.odb flow/scan_swap.tcl $(STAGE_SCRIPTS) FORCE
	$(content_stamp)
$(FLOW_DIR)/scan_swap.odb: $(STAMPS)/scan_swap.sha
	$(call layout_stage,scan_swap)

$(STAMPS)/global_place.sha: $(FLOW_DIR)/scan_swap.odb flow/global_place.tcl $(STAGE_SCRIPTS) FORCE
	$(content_stamp)
$(FLOW_DIR)/global_place.odb: $(STAMPS)/global_place.sha
	$(call layout_stage,global_place)

$(STAMPS)/place.sha: $(FLOW_DIR)/global_place.odb flow/place.tcl $(STAGE_SCRIPTS) FORCE
	$(content_stamp)
$(FLOW_DIR)/place.def: $(STAMPS)/place.sha
	$(call layout_stage,place)
	@grep -h "^place:" $(FLOW_DIR)/logs/place.log
