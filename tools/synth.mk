# Synthesis tool and its run
SYNTH_TOOL := gatesyn
SYNTH_RUN = $(SYNTH_TOOL) --run-record $(FLOW_DIR)/synth/run.json tools/synth.tcl
SYNTH_SUMMARY = grep -h "FLOW-040"
# Synthesis into a folder of its own, for a patched copy of the RTL: $(call SYNTH_RUN_INTO,DIR)
SYNTH_RUN_INTO = $(SYNTH_TOOL) --run-record $(1)/run.json tools/synth.tcl
