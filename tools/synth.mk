# Synthesis tool and its run
SYNTH_TOOL := gatesyn
SYNTH_RUN = $(SYNTH_TOOL) --run-record $(FLOW_DIR)/synth/run.json tools/synth.tcl
SYNTH_SUMMARY = grep -h "FLOW-040"
