# Floorplan-only check of the outline: macros legal, their nets routed globally over a quick
# placement of the logic, and the grid in one piece
set previous_stage grid
source [file dirname [info script]]/open.tcl
set reports $::env(FLOW_DIR)/reports
file mkdir $reports
set block [ord::get_db_block]

global_placement -density $place_density
detailed_placement
set placement_ok [expr {[catch {check_placement -verbose -report_file_name $reports/floorplan_check_placement.txt} message] == 0}]

# Nets with a macro pin
set macro_nets {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            lappend macro_nets [$net getName]
        }
    }
}
set macro_nets [lsort -unique $macro_nets]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_nets_to_route $macro_nets
set routed_ok [expr {[catch {global_route -congestion_report_file $reports/floorplan_check_congestion.rpt} message] == 0}]

set grid_ok [expr {[catch {check_power_grid -net VDD; check_power_grid -net VSS}] == 0}]

set out [open $reports/floorplan_check.txt w]
puts $out "macros placed:"
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    puts $out [format "  %-45s %-16s %-3s %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] [$inst getOrient] \
        [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}]]
}
puts $out "check_placement: [expr {$placement_ok ? {clean} : {FAILED}}]"
puts $out "global route of [llength $macro_nets] macro nets: [expr {$routed_ok ? {no overflow} : {FAILED}}]"
puts $out "power grid: [expr {$grid_ok ? {VDD and VSS each in one piece} : {FAILED}}]"
close $out

if {!$placement_ok || !$routed_ok || !$grid_ok} {
    error "floorplan_check: see $reports/floorplan_check.txt"
}
