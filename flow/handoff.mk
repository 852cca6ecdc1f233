# Hand-off views of the final layout, their read-back and the bench's latency figures

HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_LOGS := $(HANDOFF_DIR)/logs
READBACK_DIR := $(HANDOFF_DIR)/readback
HANDOFF_ENV = HANDOFF_DIR=$(HANDOFF_DIR) READBACK_DIR=$(READBACK_DIR) FLOW_DIR=$(HANDOFF_LAYOUT)
MEMORIES := $(PLATFORM_DIR)/memories.txt

HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/roseburg_swc, .odb .def .gds .lef .v _SS.lib _FF.lib \
    _SS.spef _FF.spef _func.sdc _shift.sdc) $(HANDOFF_DIR)/setup_platform.sh $(HANDOFF_DIR)/memories.txt \
    $(HANDOFF_DIR)/latency.txt

.PHONY: handoff-readback

ifneq ($(filter handoff-readback,$(MAKECMDGOALS)),)
ifndef SIGNOFF_RUN
$(error name the sign-off run of this layout, as SIGNOFF_RUN=build/signoff/NAME)
endif
endif

handoff: $(HANDOFF_VIEWS)

# Run a hand-off step, keeping its log
define handoff_step
	@mkdir -p $(HANDOFF_LOGS) $(HANDOFF_WORK) $(READBACK_DIR)
	@echo "handoff: $(1)"
	@$(2) > $(HANDOFF_LOGS)/$(1).log 2>&1 || { tail -20 $(HANDOFF_LOGS)/$(1).log; exit 1; }
endef

# Layout and netlist of the final stage
$(HANDOFF_DIR)/roseburg_swc.def: $(HANDOFF_LAYOUT)/final.def
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/roseburg_swc.v: $(HANDOFF_LAYOUT)/final.def scripts/check_withdrawn.py
	@mkdir -p $(@D)
	cp $(HANDOFF_LAYOUT)/final.v $@.partial
	python3 scripts/check_withdrawn.py $@.partial
	mv $@.partial $@

# The kit has no SRAM layout, so the final GDS places the memories without defining them.
# The hand-off copy defines each one as an empty cell of the same name.
$(HANDOFF_DIR)/roseburg_swc.gds: $(HANDOFF_LAYOUT)/final.gds $(HANDOFF_LAYOUT)/final.def $(MEMORIES) scripts/handoff_gds.py \
    scripts/handoff_check_gds.py scripts/check_withdrawn.py
	@mkdir -p $(@D)
	python3 scripts/handoff_gds.py $< $@.partial $(MEMORIES)
	python3 scripts/handoff_check_gds.py $@.partial $(HANDOFF_LAYOUT)/final.def $(MEMORIES)
	python3 scripts/check_withdrawn.py $@.partial
	mv $@.partial $@

# The layout tool's own database has a schema that OpenROAD cannot read, so the hand-off
# database is the final DEF read into OpenROAD. The same session extracts the parasitics
# with sign-off's rules and via resistances.
$(HANDOFF_DIR)/roseburg_swc.odb $(HANDOFF_DIR)/roseburg_swc_SS.spef $(HANDOFF_DIR)/roseburg_swc_FF.spef &: \
    $(HANDOFF_LAYOUT)/final.def flow/handoff_extract.tcl flow/extract.tcl flow/settings.tcl
	$(call handoff_step,extract,$(HANDOFF_ENV) openroad -no_init -no_splash -threads $(THREADS) -exit flow/handoff_extract.tcl)

# Abstract and constraints. The abstract's blockages are cut back to the L and checked
# against the layout's pins and notch before the LEF is handed off.
$(HANDOFF_WORK)/roseburg_swc.box.lef $(HANDOFF_DIR)/roseburg_swc_func.sdc $(HANDOFF_DIR)/roseburg_swc_shift.sdc &: \
    $(HANDOFF_LAYOUT)/final.def $(HANDOFF_DIR)/roseburg_swc_SS.spef $(HANDOFF_DIR)/roseburg_swc_FF.spef flow/handoff.tcl \
    $(LATE_SCRIPTS)
	$(call handoff_step,abstract,$(HANDOFF_ENV) HANDOFF_WORK=$(HANDOFF_WORK) $(PNR_RUN) flow/handoff.tcl)

$(HANDOFF_DIR)/roseburg_swc.lef: $(HANDOFF_WORK)/roseburg_swc.box.lef $(HANDOFF_LAYOUT)/final.def scripts/handoff_lef.py \
    scripts/handoff_check_lef.py
	python3 scripts/handoff_lef.py $(HANDOFF_LAYOUT)/final.def $< $@.partial
	python3 scripts/handoff_check_lef.py $(HANDOFF_LAYOUT)/final.def $@.partial
	mv $@.partial $@

# Timing models, one session a corner. The driving cells are left out of their
# constraints, as they would otherwise be counted into every arc.
$(HANDOFF_WORK)/model.sdc: constraints/func.sdc
	@mkdir -p $(@D)
	grep -v "set_driving_cell" $< > $@

$(HANDOFF_DIR)/roseburg_swc_%.lib: $(HANDOFF_LAYOUT)/final.def $(HANDOFF_WORK)/model.sdc $(HANDOFF_DIR)/roseburg_swc_%.spef \
    flow/handoff_model.tcl flow/settings.tcl
	$(call handoff_step,model_$*,CORNER=$* MODEL_SDC=$(HANDOFF_WORK)/model.sdc $(HANDOFF_ENV) $(PNR_RUN) flow/handoff_model.tcl)

# The platform copy without the withdrawn memory, and the memories that it keeps
$(HANDOFF_DIR)/setup_platform.sh: flow/setup_platform.sh
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/memories.txt: $(MEMORIES)
	@mkdir -p $(@D)
	cp $< $@

# Latency figures of the workload run, on the RTL bench and on the final netlist with the
# kit's cell models and the SRAM models. Both runs must pass and agree.
GATESIM_DIR := $(HANDOFF_WORK)/gatesim
GATESIM_BINARY := $(GATESIM_DIR)/obj/Vroseburg_swc_tb
GATESIM_MODELS := model/fakeram_256x128.sv model/fakeram7_256x32.sv
LATENCY_RUN := +test=workload +period_ns=0.9

$(GATESIM_DIR)/cells.v: scripts/handoff_cells.py $(MEMORIES)
	@mkdir -p $(@D)
	python3 scripts/handoff_cells.py $@ $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v))

$(GATESIM_BINARY): $(HANDOFF_DIR)/roseburg_swc.v $(GATESIM_DIR)/cells.v $(GATESIM_MODELS) $(HANDOFF_TB_SOURCES)
	$(call handoff_step,gatesim_build,verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(THREADS) \
	    --x-initial unique --x-assign unique --unroll-count 4 --top-module roseburg_swc_tb \
	    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" $(HANDOFF_DIR)/roseburg_swc.v $(GATESIM_DIR)/cells.v \
	    $(GATESIM_MODELS) $(HANDOFF_TB_SOURCES) -Mdir $(GATESIM_DIR)/obj -o Vroseburg_swc_tb)

$(HANDOFF_DIR)/latency.txt: $(GATESIM_BINARY) $(HANDOFF_DIR)/roseburg_swc.def scripts/handoff_latency.py
	$(MAKE) --no-print-directory $(HANDOFF_BENCH_BUILD)
	python3 scripts/handoff_latency.py $@ $(HANDOFF_DIR)/roseburg_swc.def \
	    "$(HANDOFF_BENCH) $(LATENCY_RUN)" \
	    "$(GATESIM_BINARY) $(LATENCY_RUN) +verilator+rand+reset+2 +verilator+seed+1"

# Read-back in a fresh timer as chip integration would: the netlist with its SPEF and
# SDC, and the block as a macro from its LEF and Liberty. The model's budgets take the
# clock arrivals that the netlist read-back measured.
$(READBACK_DIR)/netlist_%.tsv: $(HANDOFF_DIR)/roseburg_swc.v $(HANDOFF_DIR)/roseburg_swc_func.sdc \
    $(HANDOFF_DIR)/roseburg_swc_%.spef flow/handoff_readback_netlist.tcl flow/handoff_paths.tcl
	@rm -f $@
	$(call handoff_step,readback_netlist_$*,CORNER=$* $(HANDOFF_ENV) sta -no_init -threads $(THREADS) \
	    -exit flow/handoff_readback_netlist.tcl)

$(READBACK_DIR)/model_%.tsv: $(READBACK_DIR)/netlist_%.tsv $(HANDOFF_DIR)/roseburg_swc.lef \
    $(HANDOFF_DIR)/roseburg_swc_%.lib flow/handoff_readback_model.tcl flow/handoff_paths.tcl
	@rm -f $@
	$(call handoff_step,readback_model_$*,CORNER=$* $(HANDOFF_ENV) openroad -no_init -no_splash \
	    -threads $(THREADS) -exit flow/handoff_readback_model.tcl)

$(READBACK_DIR)/database.tsv: $(HANDOFF_DIR)/roseburg_swc.odb flow/handoff_readback_views.tcl
	@rm -f $@
	$(call handoff_step,readback_database,$(HANDOFF_ENV) openroad -no_init -no_splash -exit flow/handoff_readback_views.tcl)

handoff-readback: $(addprefix $(READBACK_DIR)/,netlist_SS.tsv netlist_FF.tsv model_SS.tsv model_FF.tsv database.tsv) \
    $(HANDOFF_DIR)/roseburg_swc.def scripts/handoff_compare.py
	python3 scripts/handoff_compare.py $(SIGNOFF_RUN) $(HANDOFF_DIR)
