# Release 1.2: write-through mode as a metal-only ECO of release 1.1's routed layout. The
# RTL and the testbench of release 1.1 stay as they are; their changes are patches that
# apply to a copy under build/eco/src.

ECO_DIR := $(abspath $(BUILD))/eco
ECO_SRC := $(ECO_DIR)/src
ECO_STAMPS := $(ECO_DIR)/stamps
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_NETLIST := $(ECO_DIR)/synth/roseburg_swc.v
RELEASE_1_1_DEF_SHA256 := 685709cc6d529ab4e16975a748c87fa402142d166324abbe35acdc56e12f5caa

.PHONY: eco-base eco-source eco-synth eco eco-finish

eco-base: $(ECO_DIR)/base.checked
eco-source: $(ECO_SRC)/applied
eco-synth: $(ECO_NETLIST)
eco: $(ECO_DIR)/eco.def
eco-finish: $(ECO_DIR)/final.gds

# The start is release 1.1's layout, rebuilt by the flow from the unchanged sources
$(ECO_DIR)/base.checked: $(FLOW_DIR)/final.def
	@mkdir -p $(@D)
	@echo "$(RELEASE_1_1_DEF_SHA256)  $<" | sha256sum -c --status \
	    || { echo "eco: FAIL the rebuilt final DEF is not release 1.1's (sha256 $$(sha256sum < $< | cut -c1-16)...)"; exit 1; }
	@echo "eco: ok the rebuilt final DEF is release 1.1's"
	@touch $@

# Patched copies of the RTL and the testbench
$(ECO_STAMPS)/source.sha: $(RTL_FILES) tb/swc_ref_model.sv tb/roseburg_swc_tb.sv tb/runs.txt eco/rtl.patch eco/bench.patch FORCE
	$(content_stamp)
$(ECO_SRC)/applied: $(ECO_STAMPS)/source.sha
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@cp -r rtl tb $(ECO_SRC)/
	patch -s -d $(ECO_SRC) -p1 < eco/rtl.patch
	patch -s -d $(ECO_SRC) -p1 < eco/bench.patch
	@touch $@

$(ECO_STAMPS)/synth.sha: $(ECO_SRC)/applied constraints/func.sdc tools/synth.tcl $(PLATFORM_DIR)/memories.txt FORCE
	$(content_stamp)
$(ECO_NETLIST): $(ECO_STAMPS)/synth.sha
	@mkdir -p $(ECO_DIR)/synth $(ECO_DIR)/logs
	@echo "synthesis of the patched RTL"
	@rm -rf $(ECO_DIR)/synth/stages
	@$(call SYNTH_RUN_INTO,$(ECO_DIR)/synth) roseburg_swc $(ECO_DIR)/synth $(FUNC_SDC) $(ECO_RTL_FILES) \
	    > $(ECO_DIR)/logs/synth.log 2>&1 || { tail -20 $(ECO_DIR)/logs/synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(ECO_DIR)/logs/synth.log

# The nets that the change joins, found in release 1.1's netlist
$(ECO_STAMPS)/joins.sha: $(ECO_DIR)/base.checked $(FLOW_DIR)/final.v $(ECO_NETLIST) eco/find_joins.py FORCE
	$(content_stamp)
$(ECO_DIR)/joins.tcl: $(ECO_STAMPS)/joins.sha
	@mkdir -p $(ECO_DIR)/logs
	python3 eco/find_joins.py $(FLOW_DIR)/final.v $(PLATFORM_DIR)/lib/NLDM $@.partial $(ECO_NETLIST) > $(ECO_DIR)/logs/joins.log 2>&1 \
	    || { cat $(ECO_DIR)/logs/joins.log; exit 1; }
	@mv $@.partial $@
	@cat $(ECO_DIR)/logs/joins.log

# The ECO: spare cells rewired and the touched nets routed again
$(ECO_STAMPS)/eco.sha: $(ECO_DIR)/joins.tcl $(FLOW_DIR)/final.odb eco/write_through.tcl $(LATE_SCRIPTS) FORCE
	$(content_stamp)
$(ECO_DIR)/eco.def: $(ECO_STAMPS)/eco.sha
	@mkdir -p $(ECO_DIR)/logs
	@echo "layout: write-through ECO"
	@ECO_DIR=$(ECO_DIR) ECO_JOINS=$(ECO_DIR)/joins.tcl FLOW_SCRIPTS=$(abspath flow) \
	    $(PNR_RUN) eco/write_through.tcl > $(ECO_DIR)/logs/eco.log 2>&1 || { tail -20 $(ECO_DIR)/logs/eco.log; exit 1; }
	@grep -h "^eco:" $(ECO_DIR)/logs/eco.log

# Extraction, the final database and reports, and the GDS, by the flow's own steps
$(ECO_STAMPS)/extract.sha: $(ECO_DIR)/eco.def flow/extract_stage.tcl flow/extract.tcl flow/settings.tcl FORCE
	$(content_stamp)
$(ECO_DIR)/eco.spef: $(ECO_STAMPS)/extract.sha
	@echo "extraction: write-through ECO"
	@EXTRACT_STAGE=eco FLOW_DIR=$(ECO_DIR) openroad -no_init -no_splash -threads $(THREADS) -exit flow/extract_stage.tcl \
	    > $(ECO_DIR)/logs/extract_eco.log 2>&1 || { tail -20 $(ECO_DIR)/logs/extract_eco.log; exit 1; }

$(ECO_STAMPS)/finish.sha: $(ECO_DIR)/eco.def $(ECO_DIR)/eco.spef flow/finish.tcl $(LATE_SCRIPTS) FORCE
	$(content_stamp)
$(ECO_DIR)/final.def: $(ECO_STAMPS)/finish.sha
	@echo "layout: final stage of the ECO"
	@FLOW_DIR=$(ECO_DIR) $(PNR_RUN) flow/finish.tcl > $(ECO_DIR)/logs/finish.log 2>&1 \
	    || { tail -20 $(ECO_DIR)/logs/finish.log; exit 1; }
	@grep -h "^finish:" $(ECO_DIR)/logs/finish.log

$(ECO_DIR)/final.gds: $(ECO_DIR)/final.def flow/merge_gds.py
	klayout -zz -rd def_file=$(ECO_DIR)/final.def -rd out=$@ -rd platform=$(PLATFORM_DIR) \
	    -rd allow_empty='fakeram.*' -r flow/merge_gds.py > $(ECO_DIR)/logs/merge_gds.log 2>&1 \
	    || { tail -20 $(ECO_DIR)/logs/merge_gds.log; exit 1; }
	@tail -1 $(ECO_DIR)/logs/merge_gds.log

# Equivalence of the ECO'd netlist with the patched RTL, scan held off. The hints come
# from the patched RTL's synthesis, whose register names the used spare flops took; with
# release 1.1's the tool found no relation for the new registers and gave no answer.
.PHONY: equiv-eco
equiv-eco: $(ECO_DIR)/final.def $(ECO_SRC)/applied $(ECO_NETLIST)
	$(call equiv_run,$(realpath $(BUILD))/eco/equiv,$(ECO_RTL_FILES),$(ECO_DIR)/final.v,$(ECO_DIR)/synth/stages)

# Release 1.2's testbench on the patched RTL, and the four-state reset check of that RTL
.PHONY: bench-eco check-xprop-eco own-checks-eco
bench-eco: $(ECO_SRC)/applied
	@$(MAKE) --no-print-directory bench TB_BUILD=$(ECO_DIR)/tb TB_DESIGN="$(ECO_RTL_FILES)" \
	    TB_SOURCES="$(ECO_SRC)/tb/swc_ref_model.sv $(ECO_SRC)/tb/roseburg_swc_tb.sv" TB_RUNS=$(ECO_SRC)/tb/runs.txt

check-xprop-eco: $(ECO_SRC)/applied
	@$(MAKE) --no-print-directory check-xprop OWN_DIR=$(ECO_DIR)/checks \
	    XPROP_FILES="$(ECO_RTL_FILES) $(wildcard model/*.sv) tests/xprop/xprop_tb.sv"

# The own checks on the ECO'd layout
own-checks-eco: $(ECO_DIR)/final.def $(ECO_SRC)/applied
	@$(MAKE) --no-print-directory own-checks OWN_DIR=$(ECO_DIR)/checks CHECK_NETLIST=$(ECO_DIR)/final.v \
	    OWN_LAYOUT=$(ECO_DIR)/final.def CLOCK_SPEF=$(ECO_DIR)/eco.spef \
	    XPROP_FILES="$(ECO_RTL_FILES) $(wildcard model/*.sv) tests/xprop/xprop_tb.sv"

# The layout gate of continuous integration on the ECO'd database: its router's markers,
# unrouted nets, supplies and the final stage's slack
.PHONY: check-layout-gate-eco
check-layout-gate-eco: $(ECO_DIR)/reports/final_connectivity.txt
	python3 scripts/ci_layout_gate.py $(ECO_DIR)/reports signoff/pending eco_drc.rpt

$(ECO_DIR)/reports/final_connectivity.txt: $(ECO_DIR)/final.def flow/connectivity.tcl
	FLOW_DIR=$(ECO_DIR) $(PNR_RUN) flow/connectivity.tcl > $(ECO_DIR)/logs/connectivity.log 2>&1 \
	    || { tail -5 $(ECO_DIR)/logs/connectivity.log; exit 1; }

.PHONY: bench-eco-build
bench-eco-build: $(ECO_SRC)/applied
	@$(MAKE) --no-print-directory bench-build TB_BUILD=$(ECO_DIR)/tb TB_DESIGN="$(ECO_RTL_FILES)" \
	    TB_SOURCES="$(ECO_SRC)/tb/swc_ref_model.sv $(ECO_SRC)/tb/roseburg_swc_tb.sv"

# Layout pictures of release 1.2, with the spare cells that the ECO used marked
eco-finish: $(PICTURES)
$(PICTURES) &: $(ECO_DIR)/final.def flow/picture.tcl flow/picture.py
	@cut -f6 $(ECO_DIR)/reports/eco_spares.txt | tail -n +2 > $(ECO_DIR)/reports/eco_spares_used.txt
	FLOW_DIR=$(ECO_DIR) PICTURE_SCENE=$(ECO_DIR)/picture_scene.txt PICTURE_MARKS=$(ECO_DIR)/reports/eco_spares_used.txt \
	    openroad -no_init -no_splash -exit flow/picture.tcl > $(ECO_DIR)/logs/picture.log 2>&1 \
	    && klayout -zz -rd scene=$(ECO_DIR)/picture_scene.txt -rd out_dir=runs -r flow/picture.py \
	    >> $(ECO_DIR)/logs/picture.log 2>&1 \
	    || { tail -20 $(ECO_DIR)/logs/picture.log; exit 1; }
	@grep -h "^picture:" $(ECO_DIR)/logs/picture.log

# The layers whose shapes the ECO changed: the masks that the change needs
.PHONY: eco-masks
eco-masks: $(ECO_DIR)/reports/masks.tsv
$(ECO_DIR)/reports/masks.tsv: $(FLOW_DIR)/final.gds $(ECO_DIR)/final.gds eco/compare_gds.py
	klayout -zz -rd before=$(FLOW_DIR)/final.gds -rd after=$(ECO_DIR)/final.gds \
	    -rd names=$(PLATFORM_DIR)/KLayout/asap7.lyp -rd out=$@.partial -r eco/compare_gds.py
	@mv $@.partial $@
	@awk -F'\t' '$$4 == "yes" {printf "%s ", $$3} END {print ""}' $@ | sed 's/^/eco: masks changed: /'

# Worst setup and hold through the joined pins, before the ECO on release 1.1's layout and
# after it on the ECO'd one, each on its own extraction
.PHONY: eco-joined-paths
eco-joined-paths: $(ECO_DIR)/reports/joined_after.tsv
$(ECO_DIR)/reports/joined_before.tsv: $(FLOW_DIR)/final.def $(ECO_DIR)/joins.tcl eco/joined_paths.tcl
	JOINED_STAGE=final JOINED_SPEF=$(FLOW_DIR)/eco.spef JOINED_JOINS=$(ECO_DIR)/joins.tcl \
	    JOINED_PINS_OUT=$(ECO_DIR)/reports/joined_pins.txt JOINED_REPORT=$@ FLOW_SCRIPTS=$(abspath flow) \
	    $(PNR_RUN) eco/joined_paths.tcl > $(ECO_DIR)/logs/joined_before.log 2>&1 || { tail -20 $(ECO_DIR)/logs/joined_before.log; exit 1; }
$(ECO_DIR)/reports/joined_after.tsv: $(ECO_DIR)/final.def $(ECO_DIR)/reports/joined_before.tsv eco/joined_paths.tcl
	FLOW_DIR=$(ECO_DIR) JOINED_STAGE=final JOINED_SPEF=$(ECO_DIR)/eco.spef JOINED_PINS_IN=$(ECO_DIR)/reports/joined_pins.txt \
	    JOINED_SPARES=$(ECO_DIR)/reports/eco_spares.txt JOINED_REPORT=$@ FLOW_SCRIPTS=$(abspath flow) \
	    $(PNR_RUN) eco/joined_paths.tcl > $(ECO_DIR)/logs/joined_after.log 2>&1 || { tail -20 $(ECO_DIR)/logs/joined_after.log; exit 1; }
	@cat $(ECO_DIR)/reports/joined_before.tsv $@

# The ECO's own checks on bad inputs: a DEF one character away from release 1.1's must
# fail the start check, and a GDS with one box added on M3 must read as M3 changed alone
.PHONY: check-eco-bad-inputs
check-eco-bad-inputs: $(FLOW_DIR)/final.def $(FLOW_DIR)/final.gds
	@mkdir -p $(ECO_DIR)/bad_inputs
	sed '1s/$$/ /' $(FLOW_DIR)/final.def > $(ECO_DIR)/bad_inputs/final.def
	@if echo "$(RELEASE_1_1_DEF_SHA256)  $(ECO_DIR)/bad_inputs/final.def" | sha256sum -c --status; then \
	    echo "check-eco-bad-inputs: the start check passed a changed DEF"; exit 1; fi
	klayout -zz -rd source=$(FLOW_DIR)/final.gds -rd target=$(ECO_DIR)/bad_inputs/added.gds -rd layer=30 \
	    -r tests/cases/eco/add_shape.py
	klayout -zz -rd before=$(FLOW_DIR)/final.gds -rd after=$(ECO_DIR)/bad_inputs/added.gds \
	    -rd names=$(PLATFORM_DIR)/KLayout/asap7.lyp -rd out=$(ECO_DIR)/bad_inputs/masks.tsv -r eco/compare_gds.py
	@changed=$$(awk -F'\t' '$$4 == "yes" {print $$3}' $(ECO_DIR)/bad_inputs/masks.tsv | tr '\n' ','); \
	if [ "$$changed" != "M3 drawing," ]; then \
	    echo "check-eco-bad-inputs: the mask comparison read '$$changed' for one box on M3"; exit 1; fi
	@echo "check-eco-bad-inputs: the start check and the mask comparison failed on their bad inputs, as they must"

# The same on a sign-off run's extraction of the ECO'd layout, with the worst setup and hold
# paths through the new logic in full: make eco-joined-signoff SIGNOFF_RUN=build/signoff/NAME
.PHONY: eco-joined-signoff
eco-joined-signoff: $(ECO_DIR)/reports/joined_before.tsv
	@test -n "$(SIGNOFF_RUN)" || { echo "name the sign-off run of the ECO'd layout, as SIGNOFF_RUN=build/signoff/NAME"; exit 1; }
	@test -f $(SIGNOFF_RUN)/parasitics/SS.spef || { echo "no parasitics in $(SIGNOFF_RUN)"; exit 1; }
	FLOW_DIR=$(ECO_DIR) JOINED_STAGE=final JOINED_SPEF=$(abspath $(SIGNOFF_RUN))/parasitics/SS.spef \
	    JOINED_PINS_IN=$(ECO_DIR)/reports/joined_pins.txt JOINED_SPARES=$(ECO_DIR)/reports/eco_spares.txt \
	    JOINED_REPORT=$(ECO_DIR)/reports/joined_signoff.tsv FLOW_SCRIPTS=$(abspath flow) \
	    $(PNR_RUN) eco/joined_paths.tcl > $(ECO_DIR)/logs/joined_signoff.log 2>&1 || { tail -20 $(ECO_DIR)/logs/joined_signoff.log; exit 1; }
	@cat $(ECO_DIR)/reports/joined_signoff.tsv
