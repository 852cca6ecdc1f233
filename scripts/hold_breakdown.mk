# Hold cells of a layout by stage, scene, path class and place, and the breakdown on bad inputs

HOLD_LAYOUT ?= $(BUILD)/flow/final.def
HOLD_REPORTS ?= $(BUILD)/flow/reports
HOLD_DIR = $(BUILD)/checks/hold_breakdown
HOLD_CASE = tests/cases/hold_breakdown
HOLD_LIBERTY = $(foreach vt,LVT RVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA, \
    $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
    $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
HOLD_OPTIONS = --settings flow/settings.tcl --liberty $(HOLD_LIBERTY)

.PHONY: hold-breakdown bad-input-hold-breakdown

# The stage scripts write the needs and cell lists only where they call the hold report
# procedures, so on a layout built without them this fails on the first missing file.
hold-breakdown: $(PLATFORM_DIR)/memories.txt
	@mkdir -p $(HOLD_DIR)
	python3 scripts/hold_breakdown.py $(HOLD_LAYOUT) $(HOLD_REPORTS) --details $(HOLD_DIR)/hold_cells.tsv $(HOLD_OPTIONS) \
	    > $(HOLD_DIR)/hold_breakdown.rst; \
	    status=$$?; cat $(HOLD_DIR)/hold_breakdown.rst; exit $$status

# Case $(1) of the small layout with its report folder $(2) must fail with a line matching $(3)
define hold_bad_case
	@if python3 scripts/hold_breakdown.py $(HOLD_CASE)/layout.def $(2) $(HOLD_OPTIONS) > $(HOLD_DIR)/bad_$(1).log 2>&1; then \
	    cat $(HOLD_DIR)/bad_$(1).log; echo "$@: the breakdown passed the $(1) case"; exit 1; fi
	@cat $(HOLD_DIR)/bad_$(1).log
	@grep -qE "$(3)" $(HOLD_DIR)/bad_$(1).log || { echo "$@: the $(1) case failed for another reason"; exit 1; }
endef

# The small layout passes as it stands. It fails with a needs file cut short inside a line,
# without the route stage's cell list, and with one hold cell taken off every cell list.
bad-input-hold-breakdown: $(PLATFORM_DIR)/memories.txt
	@rm -rf $(HOLD_DIR)/cases
	@mkdir -p $(HOLD_DIR)/cases
	@python3 scripts/hold_breakdown.py $(HOLD_CASE)/layout.def $(HOLD_CASE)/reports $(HOLD_OPTIONS) > $(HOLD_DIR)/good.log 2>&1 || { \
	    cat $(HOLD_DIR)/good.log; echo "$@: the breakdown failed the small layout as it stands"; exit 1; }
	@grep "^Hold cells of" $(HOLD_DIR)/good.log
	cp -r $(HOLD_CASE)/reports $(HOLD_DIR)/cases/unparsed
	cp $(HOLD_CASE)/cut_short_needs.tsv $(HOLD_DIR)/cases/unparsed/hold_needs_route.tsv
	$(call hold_bad_case,unparsed,$(HOLD_DIR)/cases/unparsed,^hold_breakdown: FAIL .*hold_needs_route.tsv:3: unparsed line)
	cp -r $(HOLD_CASE)/reports $(HOLD_DIR)/cases/missing
	rm $(HOLD_DIR)/cases/missing/hold_cells_route.txt
	$(call hold_bad_case,missing,$(HOLD_DIR)/cases/missing,^hold_breakdown: FAIL .*hold_cells_route.txt: no such file)
	cp -r $(HOLD_CASE)/reports $(HOLD_DIR)/cases/unattributed
	sed -i '/^hold5$$/d' $(HOLD_DIR)/cases/unattributed/hold_cells_*.txt
	$(call hold_bad_case,unattributed,$(HOLD_DIR)/cases/unattributed,^hold_breakdown: FAIL 1 hold cells .*listed after no stage.*hold5)
	@echo "$@: the breakdown failed on all three bad inputs, as it must"
