# Testbench runs in Poppy, the same runs as `make bench`

POPPY_BUILD := $(BUILD)/tb/poppy
POPPY_THREADS ?= 4

.PHONY: bench-poppy

bench-poppy:
	mkdir -p $(POPPY_BUILD)
	printf '%s\n' $(TB_DESIGN) $(TB_MODELS) $(TB_SOURCES) > $(POPPY_BUILD)/files.f
	@passed=0; failed=0; n=0; \
	while read -r args; do \
	    [ -z "$$args" ] && continue; \
	    n=$$((n + 1)); \
	    log=$(POPPY_BUILD)/run$$n.log; \
	    poppy sim -f $(POPPY_BUILD)/files.f --top $(TB_TOP) --seed 1 --build-threads $(POPPY_THREADS) \
	        --cache $(POPPY_BUILD)/cache $$args +period_ns=0.9 > $$log 2>&1; \
	    status=$$?; \
	    last=$$(grep -v '^- ' $$log | tail -1); \
	    if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	        echo "PASS $$args"; passed=$$((passed + 1)); \
	    else \
	        echo "FAIL $$args ($$log)"; failed=$$((failed + 1)); \
	    fi; \
	done < $(TB_RUNS); \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
