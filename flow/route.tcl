# Global route, repair on its wires, detailed route, antennas and fill
set previous_stage cts
set both_modes 1
set ::clock_tree_built 1
source [file dirname [info script]]/open.tcl
set reports $::env(FLOW_DIR)/reports
source [file dirname [info script]]/hold_report.tcl

# Global route on M2 to M7, which must end without overflow
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -congestion_report_file $reports/groute_congestion.rpt
estimate_parasitics -global_routing

report_checks -scene func_slow -path_delay max -group_path_count 10 -digits 1 > $reports/groute_setup.txt
report_checks -scene func_fast -path_delay min -group_path_count 10 -digits 1 > $reports/groute_hold.txt
foreach scene {func_slow func_fast shift_slow shift_fast} {
    puts [format "groute: %s setup %.1f ps, hold %.1f ps" $scene [scene_slack $scene max] [scene_slack $scene min]]
}

# Repair on the global routes, then route the changed nets again
global_route -start_incremental
without_test_constants { repair_design -slew_margin 10 }
repair_timing -setup -setup_margin $route_setup_margin
hold_needs_write $reports/hold_needs_route.tsv $hold_margin
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
hold_cells_write $reports/hold_cells_route.txt
detailed_placement
global_route -end_incremental -congestion_report_file $reports/groute_congestion_repaired.rpt
estimate_parasitics -global_routing

set setup_slack [scene_slack func_slow max]
set hold_slack [expr {min([scene_slack func_fast min], [scene_slack shift_fast min])}]
puts [format "groute: after repair setup %.1f ps, hold %.1f ps" $setup_slack $hold_slack]
report_checks -scene func_slow -path_delay max -group_path_count 10 -digits 1 > $reports/groute_repaired_setup.txt

# Detailed routing is only worth its time on a layout that nearly meets timing
set setup_limit -25.0
if {$setup_slack < $setup_limit || $hold_slack < 0} {
    error "route: timing on the global routes is too far off for detailed routing"
}

# A run that has not converged after 40 minutes is stopped and counted as failed
file delete $reports/route_drc.rpt
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64 -droute_time_limit 2400 -verbose 1
set violations 0
if {[file exists $reports/route_drc.rpt]} {
    set drc [open $reports/route_drc.rpt]
    set violations [regexp -all {violation type} [read $drc]]
    close $drc
}

# The kit has no antenna rules, so this check can only come out clean
check_antennas -report_file $reports/route_antenna.txt

# Fill every gap in the rows
filler_placement $filler_cells
global_connect
check_placement -verbose -report_file_name $reports/route_check.txt

# The extraction that times the routed wires follows in a step of its own
write_db $::env(FLOW_DIR)/route.odb
write_def $::env(FLOW_DIR)/route.def
puts "route: router violations $violations"
if {$violations > 0} {
    error "route: $violations violations left after detailed routing, see $reports/route_drc.rpt"
}
