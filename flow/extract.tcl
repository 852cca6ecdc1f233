# Extraction of routed wires, as sign-off extracts them

# The technology LEF gives the cut layers no resistance, so the vias take the kit's values
# from setRC.tcl, which are in kohm.
proc extract_routed {spef} {
    global platform
    set rc [open $platform/setRC.tcl]
    foreach line [split [read $rc] \n] {
        if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> layer kohm]} {
            [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kohm * 1000.0}]
        }
    }
    close $rc
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
}
