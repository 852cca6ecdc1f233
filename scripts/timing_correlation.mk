# Flow's timer against a sign-off run of the same layout, endpoint by endpoint:
# make timing-correlation SIGNOFF_RUN=build/signoff/NAME [ENDPOINT_SPEF=other.spef]

CORRELATION_SPEF = $(or $(ENDPOINT_SPEF),$(FLOW_DIR)/eco.spef)
CORRELATION_TSV = $(FLOW_DIR)/reports/endpoint_slacks.tsv
CORRELATION_REPORT = $(FLOW_DIR)/reports/timing_correlation_$(basename $(notdir $(CORRELATION_SPEF))).txt
CORRELATION_CASE = tests/cases/timing_correlation/make_case.py

.PHONY: timing-correlation bad-input-timing-correlation

timing-correlation:
	@test -n "$(SIGNOFF_RUN)" || { echo "name the sign-off run of this layout, as SIGNOFF_RUN=build/signoff/NAME"; exit 1; }
	@rm -f $(CORRELATION_TSV)
	$(call layout_stage,endpoint_slacks)
	@grep -h "^endpoint_slacks:" $(FLOW_DIR)/logs/endpoint_slacks.log
	python3 scripts/timing_correlation.py $(SIGNOFF_RUN) $(CORRELATION_TSV) $(CORRELATION_SPEF) $(CORRELATION_REPORT)

# A made-up run with 120 endpoints a side, which must pass as made. Each variant below
# breaks it in one way, and the comparison must fail on it with its own message.
correlation_case = python3 scripts/timing_correlation.py $(1)/signoff $(1)/endpoint_slacks.tsv $(1)/case.spef \
    $(1)/report.txt

bad-input-timing-correlation:
	@rm -rf $(BAD_DIR)/timing_correlation
	@mkdir -p $(BAD_DIR)/timing_correlation
	@for variant in good lacking unparsed few missing; do \
	    python3 $(CORRELATION_CASE) $$variant $(BAD_DIR)/timing_correlation/$$variant || exit 1; \
	done
	@$(call correlation_case,$(BAD_DIR)/timing_correlation/good) > $(BAD_DIR)/timing_correlation_good.log 2>&1 || { \
	    cat $(BAD_DIR)/timing_correlation_good.log; echo "$@: the comparison failed the case as made"; exit 1; }
	@grep "^setup\|^hold" $(BAD_DIR)/timing_correlation_good.log
	@for variant in lacking unparsed few missing; do \
	    if $(call correlation_case,$(BAD_DIR)/timing_correlation/$$variant) > $(BAD_DIR)/timing_correlation_$$variant.log 2>&1; \
	    then echo "$@: the comparison passed the $$variant case"; exit 1; fi; \
	done
	$(call expect_failure,$(BAD_DIR)/timing_correlation_lacking.log,^timing_correlation: FAIL setup: the flow lacks 1 of the endpoints that sign-off timed)
	$(call expect_failure,$(BAD_DIR)/timing_correlation_unparsed.log,^timing_correlation: FAIL .*sta.tsv:[0-9]+: unparsed slack line)
	$(call expect_failure,$(BAD_DIR)/timing_correlation_few.log,^timing_correlation: FAIL hold: the flow has 60 endpoints)
	$(call expect_failure,$(BAD_DIR)/timing_correlation_missing.log,^timing_correlation: FAIL no file .*FF/sta.tsv)
