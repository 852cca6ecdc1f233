# Placement and global-route estimates against a sign-off run's parasitics, endpoint by
# endpoint, on the final layout: setup at func_slow and hold at func_fast
set previous_stage final
set both_modes 1
set ::clock_tree_built 1
source [file dirname [info script]]/open.tcl
set reports $::env(FLOW_DIR)/reports
set signoff_spef $::env(SIGNOFF_RUN)/parasitics/SS.spef
if {![file exists $signoff_spef]} {
    error "estimate_error: no sign-off parasitics at $signoff_spef"
}

# Worst slack of each endpoint below a bound, in ps
proc endpoint_slacks {scene side bound} {
    set slacks [dict create]
    foreach path_end [find_timing_paths -scene $scene -path_delay $side -slack_max $bound \
                          -endpoint_path_count 1 -group_path_count 100000000] {
        set endpoint [get_full_name [get_property $path_end endpoint]]
        set slack [sta::time_sta_ui [$path_end slack]]
        if {![dict exists $slacks $endpoint] || $slack < [dict get $slacks $endpoint]} {
            dict set slacks $endpoint $slack
        }
    }
    return $slacks
}
proc all_slacks {} {
    list [endpoint_slacks func_slow max 150] [endpoint_slacks func_fast min 40]
}

estimate_parasitics -placement
read_constraints
lassign [all_slacks] place_setup place_hold

set_routing_layers -signal $signal_layers -clock $clock_layers
global_route
estimate_parasitics -global_routing
read_constraints
lassign [all_slacks] groute_setup groute_hold

foreach scene {func_slow func_fast shift_slow shift_fast} {
    read_spef -corner $scene $signoff_spef
}
read_constraints
lassign [all_slacks] signoff_setup signoff_hold

# Estimate minus sign-off over the worst endpoints by sign-off's slack: positive is optimistic
proc quantile {sorted fraction} {
    lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]
}
set out [open $reports/estimate_error.txt w]
puts $out "Estimate minus sign-off slack (ps) over the worst endpoints, parasitics of $signoff_spef"
puts $out [format "%-6s %5s %-12s %6s %7s %7s %7s %7s %7s" side worst estimate count mean p3 p50 p90 p97]
foreach {side estimates signoff} [list setup [list placement $place_setup global_route $groute_setup] $signoff_setup \
                                       hold [list placement $place_hold global_route $groute_hold] $signoff_hold] {
    set ranked [lmap item [lsort -real -index 1 [lmap {endpoint slack} $signoff { list $endpoint $slack }]] { lindex $item 0 }]
    foreach count {300 1000 2000} {
        set worst [lrange $ranked 0 [expr {$count - 1}]]
        foreach {name estimate} $estimates {
            set differences {}
            foreach endpoint $worst {
                if {[dict exists $estimate $endpoint]} {
                    lappend differences [expr {[dict get $estimate $endpoint] - [dict get $signoff $endpoint]}]
                }
            }
            if {[llength $differences] < 0.9 * [llength $worst]} {
                error "estimate_error: $name times only [llength $differences] of the $count worst $side endpoints"
            }
            set sorted [lsort -real $differences]
            puts $out [format "%-6s %5d %-12s %6d %7.1f %7.1f %7.1f %7.1f %7.1f" $side $count $name [llength $sorted] \
                [expr {[tcl::mathop::+ {*}$sorted] / [llength $sorted]}] \
                [quantile $sorted 0.03] [quantile $sorted 0.5] [quantile $sorted 0.9] [quantile $sorted 0.97]]
        }
    }
}
close $out
puts "estimate_error: $reports/estimate_error.txt"
