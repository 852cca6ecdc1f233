# Equivalence of the last netlist of the flow with the RTL, scan held off

EQUIV_TOOL := eqcheck
EQUIV_DIR = $(realpath $(BUILD))/flow/equiv
EQUIV_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
    $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

.PHONY: equiv

# eqcheck refuses inputs in its working folder and paths through links, so it runs in the
# real build folder with its inputs one level below. The scan outputs are taken off both
# sides, since the RTL ties them low and the layout drives them from the chains.
# The final netlist when the flow has reached it, else the placed one
EQUIV_NETLIST ?= $(firstword $(wildcard $(abspath $(BUILD))/flow/final.v) $(abspath $(BUILD))/flow/place.v)

# $(call equiv_run,FOLDER,RTL FILES,NETLIST,SYNTHESIS STAGES FOR HINTS)
define equiv_run
	rm -rf $(1)
	mkdir -p $(1)/in
	gatesyn ref --top roseburg_swc $(addprefix --lib ,$(EQUIV_LIBS)) \
	    --remove-port scan_out --findings $(1)/in/findings.txt -o $(1)/in/ref.v $(2)
	python3 -c "import re, sys; text = open(sys.argv[1]).read(); head, end, body = text.partition(');'); \
	    head = re.sub(r',\s*scan_out\b', '', head); body = body.replace('output [15:0] scan_out;', 'wire [15:0] scan_out;', 1); \
	    open(sys.argv[2], 'w').write(head + end + body)" $(3) $(1)/in/layout.v
	cp -r $(4) $(1)/in/stages
	libs=$$(printf "'%s', " $(EQUIV_LIBS)); \
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/layout.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'roseburg_swc'"; \
	  echo "verilog_design2_top: 'roseburg_swc'"; \
	  echo "liberty_files: [$${libs%, }]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk', 'reg_clk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0, test_mode: 0}"; \
	  echo "ignored_cells: ['TAPCELL_ASAP7_75t_L']"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 1800"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'equiv.log'"; } > $(1)/job.yaml
	cd $(1) && $(EQUIV_TOOL) --config job.yaml
endef

equiv: $(abspath $(BUILD))/flow/place.def
	$(call equiv_run,$(EQUIV_DIR),$(RTL_FILES),$(EQUIV_NETLIST),$(FLOW_DIR)/synth/stages)
