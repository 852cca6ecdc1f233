# Cells of the final layout against synthesis, and the breakdown run on bad inputs

BREAKDOWN_DEF ?= $(BUILD)/flow/final.def
BREAKDOWN_NETLIST ?= $(BUILD)/flow/synth/roseburg_swc.v
BREAKDOWN_BAD_DIR = $(BUILD)/checks/cell_breakdown

.PHONY: cell-breakdown check-cell-breakdown-bad-input

# The layout is read as it stands, so this never starts a flow stage
cell-breakdown:
	python3 scripts/cell_breakdown.py $(BREAKDOWN_DEF) $(BREAKDOWN_NETLIST)

# A DEF cut off inside its nets, one that lists a cell fewer than it declares, and one
# with a buffer under a name that no group takes
check-cell-breakdown-bad-input:
	@mkdir -p $(BREAKDOWN_BAD_DIR)
	head -n 2000000 $(BREAKDOWN_DEF) > $(BREAKDOWN_BAD_DIR)/truncated.def
	@if python3 scripts/cell_breakdown.py $(BREAKDOWN_BAD_DIR)/truncated.def $(BREAKDOWN_NETLIST) \
	    > $(BREAKDOWN_BAD_DIR)/truncated.log 2>&1; then \
	    cat $(BREAKDOWN_BAD_DIR)/truncated.log; echo "$@: the breakdown passed a truncated DEF"; exit 1; fi
	@cat $(BREAKDOWN_BAD_DIR)/truncated.log
	@grep -q "^cell_breakdown: FAIL .*cut short" $(BREAKDOWN_BAD_DIR)/truncated.log || { \
	    echo "$@: the truncated DEF failed for another reason"; exit 1; }
	awk '/^    - hold[0-9]+ / && !done { done = 1; next } { print }' $(BREAKDOWN_DEF) > $(BREAKDOWN_BAD_DIR)/short_count.def
	@if cmp -s $(BREAKDOWN_DEF) $(BREAKDOWN_BAD_DIR)/short_count.def; then \
	    echo "$@: no hold buffer was taken out"; exit 1; fi
	@if python3 scripts/cell_breakdown.py $(BREAKDOWN_BAD_DIR)/short_count.def $(BREAKDOWN_NETLIST) \
	    > $(BREAKDOWN_BAD_DIR)/short_count.log 2>&1; then \
	    cat $(BREAKDOWN_BAD_DIR)/short_count.log; echo "$@: the breakdown passed a DEF short of a cell"; exit 1; fi
	@cat $(BREAKDOWN_BAD_DIR)/short_count.log
	@grep -q "^cell_breakdown: FAIL .*declares" $(BREAKDOWN_BAD_DIR)/short_count.log || { \
	    echo "$@: the short DEF failed for another reason"; exit 1; }
	@name=$$(awk '/^    - hold[0-9]+ / { print $$2; exit }' $(BREAKDOWN_DEF)); \
	if [ -z "$$name" ]; then echo "$@: the DEF holds no hold buffer to rename"; exit 1; fi; \
	echo "renaming $$name to stray$${name#hold}"; \
	sed "s/\<$$name\>/stray$${name#hold}/g" $(BREAKDOWN_DEF) > $(BREAKDOWN_BAD_DIR)/stray_name.def
	@if python3 scripts/cell_breakdown.py $(BREAKDOWN_BAD_DIR)/stray_name.def $(BREAKDOWN_NETLIST) \
	    > $(BREAKDOWN_BAD_DIR)/stray_name.log 2>&1; then \
	    cat $(BREAKDOWN_BAD_DIR)/stray_name.log; echo "$@: the breakdown passed a cell it cannot place"; exit 1; fi
	@cat $(BREAKDOWN_BAD_DIR)/stray_name.log
	@grep -q "^cell_breakdown: FAIL .*stray[0-9]" $(BREAKDOWN_BAD_DIR)/stray_name.log || { \
	    echo "$@: the renamed buffer failed for another reason"; exit 1; }
	rm -f $(BREAKDOWN_BAD_DIR)/*.def
	@echo "$@: the breakdown failed on all three bad inputs, as it must"
