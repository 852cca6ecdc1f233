# Roseburg-SWC build. Every result lands under build/.

BUILD ?= build
THREADS ?= 8

.PHONY: all test signoff clean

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
	signoff run signoff/roseburg_swc.toml -j 4
	$(MAKE) own-checks NETLIST=$(BUILD)/flow/final.v

clean:
	rm -rf $(BUILD)/*
