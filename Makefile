# Roseburg-SWC build. Every result lands under build/.

BUILD ?= build
THREADS ?= 8
# Jobs of a whole sign-off run; one whole run at a time fits the machine's memory
SIGNOFF_JOBS ?= 8

.PHONY: all test signoff release clean

all: eco-finish

# Release 1.2 is the write-through ECO of release 1.1's layout. It is the layout that is
# signed off and handed off, with the testbench of its patched RTL.
HANDOFF_LAYOUT = $(abspath $(BUILD))/eco
HANDOFF_TB_SOURCES = $(addprefix $(abspath $(BUILD))/eco/src/tb/,swc_ref_model.sv roseburg_swc_tb.sv)
HANDOFF_BENCH = $(abspath $(BUILD))/eco/tb/obj/Vroseburg_swc_tb
HANDOFF_BENCH_BUILD = bench-eco-build

include tools/*.mk
include $(wildcard flow/*.mk)
include $(wildcard tb/*.mk)
include $(wildcard murphi/*.mk)
include $(wildcard scripts/*.mk)
include $(wildcard eco/*.mk)

# Testbench runs and the four-state reset check of release 1.1's frozen RTL and of
# release 1.2's patched copy; none needs a layout
test: bench check-xprop bench-eco check-xprop-eco

# A whole sign-off run on release 1.2's layout, then the own checks and the equivalence
# run on it
signoff: eco-finish eco-synth eco-source
	signoff run signoff/roseburg_swc_eco.toml -j $(SIGNOFF_JOBS)
	$(MAKE) own-checks-eco
	$(MAKE) equiv-eco

# A release from a clean checkout: release 1.1's layout rebuilt and checked, the ECO, the
# whole run and the own checks, the run with the release bars in a folder of its own, then
# the hand-off views and their read-back against the first run
release: signoff
	signoff run signoff/roseburg_swc_eco.toml --release --out $(BUILD)/signoff/release -j $(SIGNOFF_JOBS)
	$(MAKE) handoff
	$(MAKE) handoff-readback SIGNOFF_RUN=$(BUILD)/signoff/roseburg_swc_eco

clean:
	rm -rf $(BUILD)/*
