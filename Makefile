# Roseburg-SWC build. Every result lands under build/.

BUILD ?= build
THREADS ?= 8
# Jobs of a whole sign-off run; one whole run at a time fits the machine's memory
SIGNOFF_JOBS ?= 8

.PHONY: all test signoff release clean

all: finish

# The final layout is the one that is signed off and handed off, with the testbench of the
# RTL in rtl/
HANDOFF_LAYOUT = $(abspath $(BUILD))/flow
HANDOFF_TB_SOURCES = $(TB_SOURCES)
HANDOFF_BENCH = $(abspath $(TB_BINARY))
HANDOFF_BENCH_BUILD = bench-build

include tools/*.mk
include $(wildcard flow/*.mk)
include $(wildcard tb/*.mk)
include $(wildcard murphi/*.mk)
include $(wildcard scripts/*.mk)

# Testbench runs and the four-state reset check, which need no layout
test: bench check-xprop

# A whole sign-off run on the final layout, then the own checks and the equivalence run
# on it
signoff: finish
	signoff run signoff/roseburg_swc.toml -j $(SIGNOFF_JOBS)
	$(MAKE) own-checks CHECK_NETLIST=$(BUILD)/flow/final.v
	$(MAKE) equiv

# A release from a clean checkout: the whole run and the own checks, the run with the
# release bars in a folder of its own, then the hand-off views and their read-back
# against the first run
release: signoff
	signoff run signoff/roseburg_swc.toml --release --out $(BUILD)/signoff/release -j $(SIGNOFF_JOBS)
	$(MAKE) handoff
	$(MAKE) handoff-readback SIGNOFF_RUN=$(BUILD)/signoff/roseburg_swc

clean:
	rm -rf $(BUILD)/*
