# Worst port-to-register and register-to-port slack, setup and hold, as TSV lines

# Path ends of one search are freed by the next, so each search is read out at once.
proc worst_path {category args} {
    set worst {}
    foreach path_end [find_timing_paths {*}$args] {
        set start [get_property $path_end startpoint]
        set end [$path_end pin]
        if {$category eq "port_to_register" && [$end is_top_level_port]} continue
        if {$category eq "register_to_port" && [$start is_top_level_port]} continue
        set slack [get_property $path_end slack]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list [format %.2f $slack] [get_full_name $start] [get_full_name $end]]
        }
    }
    return $worst
}

# The resets are asynchronous and bounded by set_max_delay, not by the port budgets, so
# their paths are left out on both sides.
proc report_port_paths {out label} {
    set inputs {}
    foreach port [all_inputs] {
        if {[get_full_name $port] ni {clk reg_clk rst_n reg_rst_n}} { lappend inputs $port }
    }
    foreach {side check} {max setup min hold} {
        set worst [worst_path port_to_register -from $inputs -path_delay $side -group_path_count 500 \
            -endpoint_path_count 1]
        puts $out [join [list figure $label port_to_register $check {*}$worst] \t]
        set worst [worst_path register_to_port -to [all_outputs] -path_delay $side -group_path_count 5000 \
            -endpoint_path_count 4 -unique_paths_to_endpoint]
        puts $out [join [list figure $label register_to_port $check {*}$worst] \t]
    }
    flush $out
}
