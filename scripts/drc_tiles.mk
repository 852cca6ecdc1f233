# DRC of every window of the final layout: the flow's KLayout deck on tiles of the die
# (scripts/drc_tiles.py). Outside CI: it took 46 minutes on 14 jobs, with about 12 GB in use.

DRC_TILES_DIR = $(abspath $(BUILD))/drc_tiles
DRC_JOBS ?= 14
DRC_PYTHON ?= $(or $(PYTHON_EXE),python3)
DRC_DECK = $(PLATFORM_DIR)/drc/asap7.lydrc
DRC_RULES = runs/drc_signoff_rules.txt

.PHONY: drc-tiles bad-input-drc-tiles

drc-tiles: $(FLOW_DIR)/final.gds $(PLATFORM_DIR)/memories.txt
	$(DRC_PYTHON) scripts/drc_tiles.py $(FLOW_DIR)/final.gds $(DRC_TILES_DIR)/tiles $(DRC_RULES) \
	    $(DRC_TILES_DIR)/report.txt --jobs $(DRC_JOBS) --deck $(DRC_DECK)

# Two M3 wires too close and one too narrow: the check must fail on the M3 rules
bad-input-drc-tiles: $(PLATFORM_DIR)/memories.txt
	@rm -rf $(BAD_DIR)/drc_tiles
	@mkdir -p $(BAD_DIR)/drc_tiles
	$(DRC_PYTHON) tests/cases/drc_tiles/bad_gds.py $(BAD_DIR)/drc_tiles/bad.gds
	@if $(DRC_PYTHON) scripts/drc_tiles.py $(BAD_DIR)/drc_tiles/bad.gds $(BAD_DIR)/drc_tiles/tiles $(DRC_RULES) \
	    $(BAD_DIR)/drc_tiles/report.txt --jobs 1 --deck $(DRC_DECK) > $(BAD_DIR)/drc_tiles.log 2>&1; then \
	    cat $(BAD_DIR)/drc_tiles.log; echo "$@: the DRC tile check passed M3 wires that break the rules"; exit 1; fi
	$(call expect_failure,$(BAD_DIR)/drc_tiles.log,^# FAIL rule M3\.S\.1: )
