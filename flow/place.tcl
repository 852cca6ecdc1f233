# Placement repair, detailed placement and timing at the slow corner
set previous_stage global_place
source [file dirname [info script]]/open.tcl
set reports $::env(FLOW_DIR)/reports
file mkdir $reports

estimate_parasitics -placement

# Port buffers and repair, first without SLVT
set_dont_use [concat $dont_use *_ASAP7_75t_SL]
buffer_ports

# scan_en sits under case analysis in both modes, so it is buffered on request
repair_design -case_ports
detailed_placement

repair_timing -setup -setup_margin $early_setup_margin
detailed_placement

# A second round may take SLVT, for the ends that LVT and RVT leave behind
reset_dont_use
set_dont_use $dont_use
repair_timing -setup -setup_margin $early_setup_margin

# Repair sets aside the paths from rst_n through the reset gating to the ready and valid
# outputs, because their port budgets leave them no room. Their few cells go to SLVT here
# so that they end as close as they can.
foreach path_end [find_timing_paths -from [get_ports rst_n] -to [all_outputs] -group_path_count 20 -slack_max 0] {
    foreach pin [[$path_end path] pins] {
        set inst [$pin instance]
        if {[get_full_name $inst] eq ""} continue
        set master [get_property $inst ref_name]
        set fast [regsub {_ASAP7_75t_[LR]$} $master _ASAP7_75t_SL]
        if {$fast ne $master} {
            replace_cell $inst $fast
        }
    }
}
detailed_placement
improve_placement
check_placement -verbose -report_file_name $reports/place_check.txt

# Timing at the slow corner, ideal clocks
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/place_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt
report_design_area > $reports/place_area.txt
report_cell_usage -verbose > $reports/place_cells.txt

# Congestion from a trial global route
set_routing_layers -signal $signal_layers -clock $clock_layers
file delete $reports/place_congestion.rpt
global_route -allow_congestion -congestion_report_file $reports/place_congestion.rpt
set overflow 0
if {[file exists $reports/place_congestion.rpt]} {
    set congestion [open $reports/place_congestion.rpt]
    set overflow [regexp -all {violation type} [read $congestion]]
    close $congestion
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP ENDCAP_PRE ENDCAP}} continue
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
set l_area [expr {$die_width * $die_height - ($die_width - $arm_width) * ($die_height - $arm_bottom)}]
set figures [list \
    wns_ps [format %.1f [sta::worst_slack -max]] \
    tns_ps [format %.1f [sta::total_negative_slack -max]] \
    hold_ps [format %.1f [sta::worst_slack -min]] \
    overflow $overflow \
    cells $cells \
    area_um2 [format %.0f $cell_area] \
    utilization_l [format %.3f [expr {$cell_area / $l_area}]] \
    slvt_share [format %.3f [expr {double($slvt) / $cells}]]]
set metrics [open $reports/place_metrics.txt w]
foreach {name value} $figures {
    puts $metrics "$name $value"
    puts "place: $name $value"
}
close $metrics

write_db $::env(FLOW_DIR)/place.odb
write_def $::env(FLOW_DIR)/place.def
write_verilog $::env(FLOW_DIR)/place.v
