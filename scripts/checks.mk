# The project's own checks of the layout, and a run of each on a bad input

CHECK_DEF ?= $(FLOW_DIR)/place.def
CHECK_DIR := $(FLOW_DIR)/checks
LAYOUT_VIEWER ?= openroad -no_init -no_splash -exit

.PHONY: check-floorplan check-withdrawn check-bump-sources check-bad-inputs

check-floorplan: $(CHECK_DEF)
	CHECK_DEF=$(abspath $(CHECK_DEF)) $(LAYOUT_VIEWER) scripts/check_floorplan.tcl

# Every netlist and GDS that the build holds; a final GDS is checked once the flow writes one
check-withdrawn: $(or $(CHECK_NETLIST),$(NETLIST)) $(CHECK_DEF)
	python3 scripts/check_withdrawn.py $(or $(CHECK_NETLIST),$(NETLIST)) $(CHECK_DEF) $(wildcard $(FLOW_DIR)/*.gds)

# Feed points of the drop analysis against the bump plan and the grid's pitch
check-bump-sources:
	python3 scripts/bump_sources.py --check

# Each check must fail on its bad input under tests/cases or one made here
check-bad-inputs: $(PLATFORM_DIR)/memories.txt
	@mkdir -p $(CHECK_DIR)
	python3 -c "import sys; open(sys.argv[2], 'wb').write(bytes.fromhex(open(sys.argv[1]).read()))" \
	    tests/cases/withdrawn/cells.gds.hex $(CHECK_DIR)/withdrawn.gds
	@if python3 scripts/check_withdrawn.py tests/cases/withdrawn/netlist.v $(CHECK_DIR)/withdrawn.gds; then \
	    echo "check-bad-inputs: check_withdrawn passed a withdrawn macro"; exit 1; fi
	@if CHECK_DEF=$(abspath tests/cases/floorplan/bad_place.def) $(LAYOUT_VIEWER) scripts/check_floorplan.tcl; then \
	    echo "check-bad-inputs: check_floorplan passed a bad floorplan"; exit 1; fi
	sed 's/\["M9", 25.00, 20.00\]/["M9", 27.00, 20.00]/' signoff/roseburg_swc.common.toml > $(CHECK_DIR)/moved_bump.toml
	@if cmp -s signoff/roseburg_swc.common.toml $(CHECK_DIR)/moved_bump.toml; then \
	    echo "check-bad-inputs: the moved feed point was not written"; exit 1; fi
	@if python3 scripts/bump_sources.py --check --config $(CHECK_DIR)/moved_bump.toml; then \
	    echo "check-bad-inputs: bump_sources passed a moved feed point"; exit 1; fi
	@echo "check-bad-inputs: the three checks failed on their bad inputs, as they must"
