include = ["signoff/roseburg_swc.limits.toml", "signoff/roseburg_swc.common.toml"]
design = "design.json"

# 95,000 cells and 24 macros: every tool gets three times its usual time
patience = 3

[files]
synth = "build/flow/synth/roseburg_swc.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"
