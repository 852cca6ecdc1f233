# Hold endpoints below the repair margin, and the hold cells in the design, around each hold repair

# Every endpoint whose hold slack is below margin (ps), one line per scene and endpoint with
# the worst path's slack and startpoint. Path ends of one search are freed by the next, so
# each scene is read out before the next search.
proc hold_needs_write {path margin} {
    set out [open $path.partial w]
    puts $out "scene\tendpoint\tslack_ps\tstartpoint"
    foreach scene {func_slow func_fast shift_slow shift_fast} {
        set worst [dict create]
        foreach path_end [find_timing_paths -scenes $scene -path_delay min -slack_max $margin \
                              -endpoint_path_count 1 -group_path_count 100000000] {
            set endpoint [get_full_name [get_property $path_end endpoint]]
            set slack [sta::time_sta_ui [$path_end slack]]
            if {[dict exists $worst $endpoint] && [lindex [dict get $worst $endpoint] 0] <= $slack} continue
            dict set worst $endpoint [list $slack [get_full_name [get_property $path_end startpoint]]]
        }
        dict for {endpoint entry} $worst {
            lassign $entry slack startpoint
            puts $out [format "%s\t%s\t%.3f\t%s" $scene $endpoint $slack $startpoint]
        }
        puts [format "hold_needs: %s %d endpoints below %s ps" $scene [dict size $worst] $margin]
    }
    close $out
    file rename -force $path.partial $path
}

# Names of the cells that hold repair has inserted so far
proc hold_cells_write {path} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^hold[0-9]+$} [$inst getName]]} {
            lappend names [$inst getName]
        }
    }
    set out [open $path.partial w]
    foreach name [lsort -dictionary $names] {
        puts $out $name
    }
    close $out
    file rename -force $path.partial $path
    puts "hold_cells: [llength $names] hold cells in the design"
}
