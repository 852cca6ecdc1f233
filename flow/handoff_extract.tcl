# OpenROAD database of the final layout, and its parasitics as sign-off extracts them
source [file dirname [info script]]/settings.tcl
set handoff $::env(HANDOFF_DIR)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(FLOW_DIR)/final.def
write_db $handoff/roseburg_swc.odb

source [file dirname [info script]]/extract.tcl
extract_routed $handoff/roseburg_swc_SS.spef

# ASAP7 has one set of rules, so the slow and the fast file hold the same extraction
file copy -force $handoff/roseburg_swc_SS.spef $handoff/roseburg_swc_FF.spef
