# Release 1.2: write-through mode as a metal-only ECO of release 1.1's routed layout
include = ["signoff/roseburg_swc.limits.toml", "signoff/roseburg_swc.common.toml"]
design = "eco/design.json"

# 95,000 cells and 24 macros: every tool gets three times its usual time
patience = 3

# The ECO'd layout against the patched RTL's synthesis
[files]
synth = "build/eco/synth/roseburg_swc.v"
def = "build/eco/final.def"
gds = "build/eco/final.gds"

# Release 1.1's layout, rebuilt by the flow and checked against its DEF's digest
[frozen]
start = "build/flow/final.def"
keep = ["base_layers", "placement", "pins", "pin_order", "outline", "ports", "clock_tree"]
