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

equiv: $(abspath $(BUILD))/flow/place.def
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	gatesyn ref --top roseburg_swc $(addprefix --lib ,$(EQUIV_LIBS)) \
	    --remove-port scan_out --findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES)
	python3 -c "import re, sys; text = open(sys.argv[1]).read(); head, end, body = text.partition(');'); \
	    head = re.sub(r',\s*scan_out\b', '', head); body = body.replace('output [15:0] scan_out;', 'wire [15:0] scan_out;', 1); \
	    open(sys.argv[2], 'w').write(head + end + body)" $(EQUIV_NETLIST) $(EQUIV_DIR)/in/layout.v
	cp -r $(FLOW_DIR)/synth/stages $(EQUIV_DIR)/in/stages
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
	  echo "log_file: 'equiv.log'"; } > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQUIV_TOOL) --config job.yaml
