# Abstract and constraints of the final layout
set previous_stage final
set both_modes 1
set ::clock_tree_built 1
source [file dirname [info script]]/open.tcl
set handoff $::env(HANDOFF_DIR)

# The port budgets hang on the mean clock arrival, so the constraints are read again once
# the extracted parasitics are in, and the reference pins are chosen on the real tree.
foreach {scene corner} {func_slow SS shift_slow SS func_fast FF shift_fast FF} {
    read_spef -corner $scene $handoff/roseburg_swc_$corner.spef
}
read_constraints

# write_sdc names the slow library in each set_driving_cell, which a session at the fast
# corner has not loaded, so the library is left for the timer to find.
foreach mode {func shift} {
    set sdc $handoff/roseburg_swc_$mode.sdc
    write_sdc -mode $mode -digits 6 $sdc
    set file [open $sdc]
    set text [read $file]
    close $file
    set file [open $sdc w]
    puts -nonewline $file [regsub -all {(set_driving_cell) -library \S+} $text {\1}]
    close $file
}

# Every layer in use is blocked over the bounding box here, and scripts/handoff_lef.py
# cuts the blockages back to the L.
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_WORK)/roseburg_swc.box.lef
