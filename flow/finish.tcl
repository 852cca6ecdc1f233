# Final database, DEF, netlist and reports
set previous_stage eco
set both_modes 1
set ::clock_tree_built 1
source [file dirname [info script]]/open.tcl
set reports $::env(FLOW_DIR)/reports
set scenes {func_slow func_fast shift_slow shift_fast}
set block [ord::get_db_block]

write_db $::env(FLOW_DIR)/final.odb
write_def $::env(FLOW_DIR)/final.def
write_verilog -remove_cells [concat $filler_cells $tap_cell] $::env(FLOW_DIR)/final.v

foreach scene $scenes {
    read_spef -corner $scene $::env(FLOW_DIR)/eco.spef
}
read_constraints

# Timing on the extracted wires
foreach scene $scenes {
    report_checks -scene $scene -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 \
        > $reports/final_setup_$scene.txt
    report_checks -scene $scene -path_delay min -group_path_count 20 -digits 1 > $reports/final_hold_$scene.txt
}
report_clock_skew -digits 1 > $reports/final_skew.txt
report_clock_latency -digits 1 > $reports/final_latency.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt
report_design_area > $reports/final_area.txt
report_cell_usage -verbose > $reports/final_cells.txt

# Figures
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP ENDCAP_PRE ENDCAP CORE_SPACER}} continue
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
set figures {}
foreach scene $scenes {
    lappend figures setup_${scene}_ps [format %.1f [scene_slack $scene max]]
    lappend figures hold_${scene}_ps [format %.1f [scene_slack $scene min]]
}
lappend figures tns_ps [format %.1f [sta::total_negative_slack -max]] \
    cells $cells area_um2 [format %.0f $cell_area] slvt_share [format %.3f [expr {double($slvt) / $cells}]]
set metrics [open $reports/final_metrics.txt w]
foreach {name value} $figures {
    puts $metrics "$name $value"
    puts "finish: $name $value"
}
close $metrics
