# Timing model of the final layout at one corner, in a session of its own
source [file dirname [info script]]/settings.tcl
set corner $::env(CORNER)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
if {$corner eq "slow"} {
    set libs $slow_libs
} else {
    set libs [concat $fast_libs $macro_libs]
}
foreach lib $libs {
    read_liberty $lib
}
read_db $::env(FLOW_DIR)/final.odb

set ::clock_tree_built 1
read_sdc $::env(MODEL_SDC)
read_spef $::env(FLOW_DIR)/eco.spef

write_timing_model -library_name roseburg_swc_$corner $::env(HANDOFF_DIR)/roseburg_swc_$corner.lib
