# Timing model of the final layout at one corner, in a session of its own
source [file dirname [info script]]/settings.tcl
set corner $::env(CORNER)
set handoff $::env(HANDOFF_DIR)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}

# Each session loads one corner's cells, so the model cannot take another corner's delays.
# A fast model whose cells were bound to the slow library had 556 ps from clk to
# be_req_ready instead of 310. The SRAMs have one view for both.
if {$corner eq "SS"} {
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
read_spef $handoff/roseburg_swc_$corner.spef

write_timing_model -library_name roseburg_swc_$corner $handoff/roseburg_swc_$corner.lib
