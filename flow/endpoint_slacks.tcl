# Worst slack of every endpoint on the ECO's layout: setup at func_slow, hold at func_fast
set previous_stage eco
set both_modes 1
set ::clock_tree_built 1
source [file dirname [info script]]/open.tcl
set reports $::env(FLOW_DIR)/reports
file mkdir $reports

# Parasitics, the ECO's own extraction unless ENDPOINT_SPEF names another
set spef $::env(FLOW_DIR)/eco.spef
if {[info exists ::env(ENDPOINT_SPEF)] && $::env(ENDPOINT_SPEF) ne ""} {
    set spef [file normalize $::env(ENDPOINT_SPEF)]
}
if {![file exists $spef]} {
    error "endpoint_slacks: no SPEF at $spef"
}
foreach scene {func_slow func_fast shift_slow shift_fast} {
    read_spef -corner $scene $spef
}

# The port budgets refer to the register nearest the mean clock arrival. The constraints
# are read again on the extracted wires, so that this register is chosen as sign-off
# chooses it and not on the wires of the database.
read_constraints

# One line per endpoint, the worst of its path ends
set table_file $reports/endpoint_slacks.tsv
set table [open $table_file.partial w]
puts $table "scene\tside\tslack_ps\tendpoint"
foreach {scene side} {func_slow max func_fast min} {
    set worst [dict create]
    foreach path_end [find_timing_paths -scene $scene -path_delay $side -group_path_count 100000000 \
                          -endpoint_path_count 1] {
        set endpoint [get_full_name [get_property $path_end endpoint]]
        set slack [expr {[$path_end slack] * 1e12}]
        if {![dict exists $worst $endpoint] || $slack < [dict get $worst $endpoint]} {
            dict set worst $endpoint $slack
        }
    }
    if {![dict size $worst]} {
        error "endpoint_slacks: no timed endpoint at $scene"
    }
    dict for {endpoint slack} $worst {
        puts $table [format "%s\t%s\t%.3f\t%s" $scene $side $slack $endpoint]
    }
    set least [tcl::mathfunc::min {*}[dict values $worst]]
    puts [format "endpoint_slacks: %s %s %d endpoints, worst %.1f ps" $scene $side [dict size $worst] $least]
}
close $table
file rename -force $table_file.partial $table_file
puts "endpoint_slacks: parasitics $spef"
