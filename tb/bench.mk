# Testbench: Verilator build and one run per line of tb/runs.txt

TB_BUILD := $(BUILD)/tb
TB_TOP := roseburg_swc_tb
TB_SOURCES := tb/swc_ref_model.sv tb/roseburg_swc_tb.sv
TB_DESIGN ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
TB_MODELS := $(wildcard model/*.sv)
TB_RUNS := tb/runs.txt
TB_THREADS ?= 4
TB_BINARY := $(TB_BUILD)/obj/V$(TB_TOP)

.PHONY: bench bench-build

bench-build: $(TB_BINARY)

# The test sequences are long straight loops; with unrolling limited the
# build takes about 3 minutes instead of 13.
$(TB_BINARY): $(TB_DESIGN) $(TB_MODELS) $(TB_SOURCES)
	mkdir -p $(TB_BUILD)
	verilator --binary --timing -Wno-fatal -j $(TB_THREADS) --unroll-count 4 --top-module $(TB_TOP) \
	    $(TB_DESIGN) $(TB_MODELS) $(TB_SOURCES) -Mdir $(TB_BUILD)/obj -o V$(TB_TOP) \
	    > $(TB_BUILD)/build.log 2>&1 || (tail -40 $(TB_BUILD)/build.log; exit 1)

# A run passes when its last own line is BENCH PASS; the simulator's closing
# report lines start with "- " and are skipped.
bench: $(TB_BINARY)
	@passed=0; failed=0; n=0; \
	while read -r args; do \
	    [ -z "$$args" ] && continue; \
	    n=$$((n + 1)); \
	    log=$(TB_BUILD)/run$$n.log; \
	    start=$$(date +%s.%N); \
	    $(TB_BINARY) $$args +period_ns=0.9 > $$log 2>&1; \
	    took=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	    last=$$(grep -v '^- ' $$log | tail -1); \
	    if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' $$log; then \
	        printf 'PASS %-28s %5.2f s\n' "$$args" $$took; passed=$$((passed + 1)); \
	    else \
	        printf 'FAIL %-28s %5.2f s  %s\n' "$$args" $$took $$log; failed=$$((failed + 1)); \
	    fi; \
	done < $(TB_RUNS); \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
