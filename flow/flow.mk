# Synthesis and layout of roseburg_swc, from the platform copy to the hand-off views

FLOW_DIR := $(abspath $(BUILD))/flow
PLATFORM_DIR := $(abspath $(BUILD))/platform/asap7
RTL_FILES ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
# The flow's input is the synthesized netlist and nothing else. A NETLIST on make's
# command line once restarted the flow from another netlist and overwrote the stages'
# databases, so it now stops make at once. Checks name their netlist as CHECK_NETLIST.
ifeq ($(origin NETLIST),command line)
$(error NETLIST is the flow's input and can't be set; name a netlist to check as CHECK_NETLIST)
endif
override NETLIST := $(FLOW_DIR)/synth/roseburg_swc.v
STAMPS := $(FLOW_DIR)/stamps

FUNC_SDC := $(abspath constraints/func.sdc)
SHIFT_SDC := $(abspath constraints/shift.sdc)
export PLATFORM_DIR FLOW_DIR THREADS NETLIST FUNC_SDC SHIFT_SDC

STAGE_SCRIPTS := flow/open.tcl flow/settings.tcl constraints/func.sdc tools/pnr.mk
LATE_SCRIPTS := $(STAGE_SCRIPTS) constraints/shift.sdc
HANDOFF_DIR := $(abspath $(BUILD))/handoff
PICTURES := runs/layout.png runs/layout_small.png

.PHONY: platform synth floorplan floorplan-check spares place cts route eco finish handoff FORCE

platform: $(PLATFORM_DIR)/memories.txt
synth: $(NETLIST)
floorplan: $(FLOW_DIR)/grid.odb
floorplan-check: $(FLOW_DIR)/reports/floorplan_check.txt
spares: $(FLOW_DIR)/spares.odb
place: $(FLOW_DIR)/place.def
cts: $(FLOW_DIR)/cts.odb
route: $(FLOW_DIR)/route.def
eco: $(FLOW_DIR)/eco.def
finish: $(FLOW_DIR)/final.gds $(PICTURES)
handoff: $(HANDOFF_DIR)/roseburg_swc.lef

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

$(STAMPS)/spares.sha: $(FLOW_DIR)/scan_swap.odb flow/spares.tcl $(STAGE_SCRIPTS) FORCE
	$(content_stamp)
$(FLOW_DIR)/spares.odb: $(STAMPS)/spares.sha
	$(call layout_stage,spares)
	@grep -h "^spares:" $(FLOW_DIR)/logs/spares.log

$(STAMPS)/global_place.sha: $(FLOW_DIR)/spares.odb flow/global_place.tcl $(STAGE_SCRIPTS) FORCE
	$(content_stamp)
$(FLOW_DIR)/global_place.odb: $(STAMPS)/global_place.sha
	$(call layout_stage,global_place)

$(STAMPS)/place.sha: $(FLOW_DIR)/global_place.odb flow/place.tcl $(STAGE_SCRIPTS) FORCE
	$(content_stamp)
$(FLOW_DIR)/place.def: $(STAMPS)/place.sha
	$(call layout_stage,place)
	@grep -h "^place:" $(FLOW_DIR)/logs/place.log

$(STAMPS)/cts.sha: $(FLOW_DIR)/place.def flow/cts.tcl flow/hold_report.tcl $(LATE_SCRIPTS) FORCE
	$(content_stamp)
$(FLOW_DIR)/cts.odb: $(STAMPS)/cts.sha
	$(call layout_stage,cts)
	@grep -h "^cts:" $(FLOW_DIR)/logs/cts.log

$(STAMPS)/route.sha: $(FLOW_DIR)/cts.odb flow/route.tcl flow/hold_report.tcl $(LATE_SCRIPTS) FORCE
	$(content_stamp)
$(FLOW_DIR)/route.def: $(STAMPS)/route.sha
	$(call layout_stage,route)
	@grep -h "^groute:\|^route:" $(FLOW_DIR)/logs/route.log

# Parasitics of a routed stage, extracted in OpenROAD as sign-off extracts them
define extract_stage
	@echo "extraction: $(1)"
	@EXTRACT_STAGE=$(1) openroad -no_init -no_splash -threads $(THREADS) -exit flow/extract_stage.tcl \
	    > $(FLOW_DIR)/logs/extract_$(1).log 2>&1 || { tail -20 $(FLOW_DIR)/logs/extract_$(1).log; exit 1; }
endef

$(STAMPS)/route_extract.sha: $(FLOW_DIR)/route.def flow/extract_stage.tcl flow/extract.tcl flow/settings.tcl FORCE
	$(content_stamp)
$(FLOW_DIR)/route.spef: $(STAMPS)/route_extract.sha
	$(call extract_stage,route)

# With ECO_SPEF_DIR set to a sign-off run's parasitics folder, the ECO times the routed
# design on sign-off's own extraction.
$(STAMPS)/eco.sha: $(FLOW_DIR)/route.def $(FLOW_DIR)/route.spef flow/eco.tcl flow/hold_report.tcl $(LATE_SCRIPTS) FORCE
	$(content_stamp)
$(FLOW_DIR)/eco.def: $(STAMPS)/eco.sha
	$(call layout_stage,eco)
	@grep -h "^eco:" $(FLOW_DIR)/logs/eco.log

$(STAMPS)/eco_extract.sha: $(FLOW_DIR)/eco.def flow/extract_stage.tcl flow/extract.tcl flow/settings.tcl FORCE
	$(content_stamp)
$(FLOW_DIR)/eco.spef: $(STAMPS)/eco_extract.sha
	$(call extract_stage,eco)

$(STAMPS)/finish.sha: $(FLOW_DIR)/eco.def $(FLOW_DIR)/eco.spef flow/finish.tcl $(LATE_SCRIPTS) FORCE
	$(content_stamp)
$(FLOW_DIR)/final.def: $(STAMPS)/finish.sha
	$(call layout_stage,finish)
	@grep -h "^finish:" $(FLOW_DIR)/logs/finish.log

# GDS of the final DEF with the cells' layouts. The SRAMs have no layout in the kit and
# stay empty cells.
$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.def flow/merge_gds.py
	klayout -zz -rd def_file=$(FLOW_DIR)/final.def -rd out=$@ -rd platform=$(PLATFORM_DIR) \
	    -rd allow_empty='fakeram.*' -r flow/merge_gds.py > $(FLOW_DIR)/logs/merge_gds.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/logs/merge_gds.log; exit 1; }
	@tail -1 $(FLOW_DIR)/logs/merge_gds.log

# Layout pictures of the final layout, written into runs/
$(PICTURES) &: $(FLOW_DIR)/final.def flow/picture.tcl flow/picture.py
	PICTURE_SCENE=$(FLOW_DIR)/picture_scene.txt openroad -no_init -no_splash -exit flow/picture.tcl \
	    > $(FLOW_DIR)/logs/picture.log 2>&1 \
	    && klayout -zz -rd scene=$(FLOW_DIR)/picture_scene.txt -rd out_dir=runs -r flow/picture.py \
	    >> $(FLOW_DIR)/logs/picture.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/logs/picture.log; exit 1; }
	@grep -h "^picture:" $(FLOW_DIR)/logs/picture.log

# One endpoint's worst setup path on the final layout, in the flow's timer:
# make trace-path TRACE_ENDPOINT='pin' [FLOW_DIR=another layout's flow folder]
.PHONY: trace-path
trace-path:
	@test -n "$(TRACE_ENDPOINT)" || { echo "name the endpoint as TRACE_ENDPOINT=pin"; exit 1; }
	TRACE_ENDPOINT='$(TRACE_ENDPOINT)' $(PNR_RUN) flow/trace_path.tcl

# Placement and global-route estimates against a sign-off run's parasitics on the final
# layout: make estimate-error SIGNOFF_RUN=build/signoff/NAME
.PHONY: estimate-error
estimate-error:
	@test -n "$(SIGNOFF_RUN)" || { echo "name the sign-off run of this layout, as SIGNOFF_RUN=build/signoff/NAME"; exit 1; }
	SIGNOFF_RUN=$(abspath $(SIGNOFF_RUN)) $(PNR_RUN) flow/estimate_error.tcl > $(FLOW_DIR)/logs/estimate_error.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/logs/estimate_error.log; exit 1; }
	@cat $(FLOW_DIR)/reports/estimate_error.txt
