# Abstract and constraints of the final layout
set previous_stage final
set both_modes 1
set ::clock_tree_built 1
source [file dirname [info script]]/open.tcl
set handoff $::env(HANDOFF_DIR)

write_abstract_lef -bloat_occupied_layers $handoff/roseburg_swc.lef
foreach mode {func shift} {
    write_sdc -mode $mode $handoff/roseburg_swc_$mode.sdc
}
