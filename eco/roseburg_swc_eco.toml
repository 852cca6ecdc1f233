# Release 1.2: write-through mode as a metal-only ECO of release 1.1's routed layout
include = ["signoff/roseburg_swc.limits.toml", "signoff/roseburg_swc.common.toml"]
design = "eco/design.json"

# 95,000 cells and 24 macros: every tool gets three times its usual time
patience = 3

# Release 1.2's own run, beside the twelve of the main bench (a bench holds twelve runs at
# most)
[[extra_bench]]
top = "roseburg_swc_tb"
files = ["build/eco/src/tb/swc_ref_model.sv", "build/eco/src/tb/roseburg_swc_tb.sv"]
plusargs = ["+test=write_through"]

# The ECO'd layout against the patched RTL's synthesis
[files]
synth = "build/eco/synth/roseburg_swc.v"
def = "build/eco/final.def"
gds = "build/eco/final.gds"

# Release 1.1's layout, rebuilt by the flow and checked against its DEF's digest
[frozen]
start = "build/flow/final.def"
keep = ["base_layers", "placement", "pins", "pin_order", "outline", "ports", "clock_tree"]
except = [
    "u_csr.cfg[18]$_SDFFE_PP0P_", "g_bank*.u_bank.write_through_relay_q$_DFF_P_", "g_bank*.u_bank.write_through_q$_DFF_P_",
    "spare_hub_4_0_19", "spare_hub_2_1_19", "spare_hub_2_1_20", "spare_hub_3_1_19", "spare_hub_3_1_20",
    "spare_hub_0_1_21", "spare_hub_4_1_19", "spare_hub_4_1_20", "spare_hub_4_1_21", "spare_bank0_low_19",
    "spare_bank1_low_19", "spare_bank2_low_21", "spare_bank1_high_20", "spare_bank1_high_21", "spare_bank0_band_21",
    "spare_bank2_band_19", "spare_bank7_high_20",
]
reason = "the 17 spare flops that the ECO uses take the names of the registers that they hold in the patched RTL's synthesis (u_csr.cfg[18], each bank's write_through_relay_q and write_through_q), so that equivalence pairs them by name; they keep their masters, places, clock and scan connections, and each appears once under its spare name (removed) and once under its register name (added)"
