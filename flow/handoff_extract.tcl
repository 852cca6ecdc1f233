# OpenROAD database of the final layout, and its parasitics as sign-off extracts them
source [file dirname [info script]]/settings.tcl
set handoff $::env(HANDOFF_DIR)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(FLOW_DIR)/final.def
write_db $handoff/roseburg_swc.odb

# The technology LEF gives the cut layers no resistance, so the vias take the kit's
# values from setRC.tcl, which are in kohm.
set rc [open $platform/setRC.tcl]
foreach line [split [read $rc] \n] {
    if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> layer kohm]} {
        [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kohm * 1000.0}]
    }
}
close $rc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

# ASAP7 has one set of rules, so the slow and the fast file hold the same extraction
write_spef $handoff/roseburg_swc_SS.spef
file copy -force $handoff/roseburg_swc_SS.spef $handoff/roseburg_swc_FF.spef
