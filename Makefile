# Roseburg-SWC build. Every result lands under build/.

BUILD ?= build
THREADS ?= 8
# Jobs of a whole sign-off run; one whole run at a time fits the machine's memory
SIGNOFF_JOBS ?= 8

.PHONY: all test signoff release clean

all: finish

include tools/*.mk
include $(wildcard flow/*.mk)
include $(wildcard tb/*.mk)
include $(wildcard murphi/*.mk)
include $(wildcard scripts/*.mk)

# Testbench runs and the four-state reset check, which need no layout
test: bench check-xprop

# A whole sign-off run on the final layout, then the own checks on it
signoff: finish
	signoff run signoff/roseburg_swc.toml -j $(SIGNOFF_JOBS)
	$(MAKE) own-checks NETLIST=$(BUILD)/flow/final.v

# A release from a clean checkout: the whole run and the own checks, the run with the
# release bars in a folder of its own, then the hand-off views and their read-back
# against the first run
release: signoff
	signoff run signoff/roseburg_swc.toml --release --out $(BUILD)/signoff/release -j $(SIGNOFF_JOBS)
	$(MAKE) handoff
	$(MAKE) handoff-readback SIGNOFF_RUN=$(BUILD)/signoff/roseburg_swc

clean:
	rm -rf $(BUILD)/*
