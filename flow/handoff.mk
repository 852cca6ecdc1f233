# Hand-off views of the final layout

# Hand-off views. Each corner's timing model is written in a session of its own, from
# constraints without the driving cells, which would otherwise be counted into every arc.
# The kit has one set of extraction rules, so both corners' SPEF files are the same.
$(HANDOFF_DIR)/model.sdc: constraints/func.sdc
	@mkdir -p $(@D)
	grep -v "set_driving_cell" $< > $@

$(HANDOFF_DIR)/roseburg_swc_%.lib: $(FLOW_DIR)/final.def $(HANDOFF_DIR)/model.sdc flow/handoff_model.tcl
	CORNER=$* MODEL_SDC=$(HANDOFF_DIR)/model.sdc HANDOFF_DIR=$(HANDOFF_DIR) $(PNR_RUN) flow/handoff_model.tcl \
	    > $(FLOW_DIR)/logs/handoff_$*.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/handoff_$*.log; exit 1; }

$(HANDOFF_DIR)/roseburg_swc.lef: $(FLOW_DIR)/final.gds $(HANDOFF_DIR)/roseburg_swc_slow.lib \
    $(HANDOFF_DIR)/roseburg_swc_fast.lib flow/handoff.tcl
	HANDOFF_DIR=$(HANDOFF_DIR) $(PNR_RUN) flow/handoff.tcl > $(FLOW_DIR)/logs/handoff.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/logs/handoff.log; exit 1; }
	cp $(FLOW_DIR)/final.gds $(HANDOFF_DIR)/roseburg_swc.gds
	cp $(FLOW_DIR)/final.v $(HANDOFF_DIR)/roseburg_swc.v
	for corner in slow fast; do cp $(FLOW_DIR)/eco.spef $(HANDOFF_DIR)/roseburg_swc_$$corner.spef; done
	@ls $(HANDOFF_DIR)
