# Power split of a sign-off run, and the split run on bad inputs

POWER_RUN ?= $(BUILD)/signoff/full-3
POWER_BAD_DIR = $(BUILD)/checks/power_split

.PHONY: power-split check-power-split-bad-input

power-split:
	python3 scripts/power_split.py $(POWER_RUN)

# A run whose instance table lacks its last rows, and one without its drop folder. Every other
# file is a link into the real run.
check-power-split-bad-input:
	@rm -rf $(POWER_BAD_DIR) && mkdir -p $(POWER_BAD_DIR)/cut/power $(POWER_BAD_DIR)/no_drop/power
	for run in cut no_drop; do \
	    ln -s $(abspath $(POWER_RUN))/report.json $(POWER_BAD_DIR)/$$run/report.json; \
	    ln -s $(abspath $(POWER_RUN))/power/clocks.log $(POWER_BAD_DIR)/$$run/power/clocks.log; \
	done
	ln -s $(abspath $(POWER_RUN))/ir $(POWER_BAD_DIR)/cut/ir
	head -n -10000 $(POWER_RUN)/power/instances.tsv > $(POWER_BAD_DIR)/cut/power/instances.tsv
	ln -s $(abspath $(POWER_RUN))/power/instances.tsv $(POWER_BAD_DIR)/no_drop/power/instances.tsv
	@for run in cut no_drop; do \
	    if python3 scripts/power_split.py $(POWER_BAD_DIR)/$$run > $(POWER_BAD_DIR)/$$run.log 2>&1; then \
	        cat $(POWER_BAD_DIR)/$$run.log; echo "$@: the split passed the run $$run"; exit 1; fi; \
	    cat $(POWER_BAD_DIR)/$$run.log; \
	done
	@grep -q "^power_split: FAIL total power adds up" $(POWER_BAD_DIR)/cut.log || { \
	    echo "$@: the cut table failed for another reason"; exit 1; }
	@grep -q "^power_split: FAIL .*ir/VDD.tcl" $(POWER_BAD_DIR)/no_drop.log || { \
	    echo "$@: the run without its drop failed for another reason"; exit 1; }
	@echo "$@: the split failed on both bad inputs, as it must"
