include = ["signoff/roseburg_swc.limits.toml", "signoff/roseburg_swc.common.toml"]
design = "design.json"

# 95,000 cells and 24 macros: every tool gets three times its usual time
patience = 3

# The bench holds twelve runs at most; the runs past the twelfth of tb/runs.txt
[[extra_bench]]
top = "roseburg_swc_tb"
files = ["tb/swc_ref_model.sv", "tb/roseburg_swc_tb.sv"]
plusargs = ["+test=write_through", "+test=reset_ack", "+test=flush_pin"]

[files]
synth = "build/flow/synth/roseburg_swc.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"
