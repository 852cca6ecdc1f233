# ECO on the routed database: the last setup, hold and slew misses
set previous_stage route
set both_modes 1
set ::clock_tree_built 1
source [file dirname [info script]]/open.tcl
set reports $::env(FLOW_DIR)/reports
source [file dirname [info script]]/hold_report.tcl
set scenes {func_slow func_fast shift_slow shift_fast}

# Parasitics of each corner: sign-off's where a run of it left them (ECO_SPEF_DIR names
# its parasitics folder, with SS.spef and FF.spef), else the extraction that closed the
# route stage
foreach scene $scenes {
    set corner [dict get {slow SS fast FF} [lindex [split $scene _] 1]]
    if {[info exists ::env(ECO_SPEF_DIR)] && [file exists $::env(ECO_SPEF_DIR)/$corner.spef]} {
        read_spef -corner $scene $::env(ECO_SPEF_DIR)/$corner.spef
    } else {
        read_spef -corner $scene $::env(FLOW_DIR)/route.spef
    }
}

# The port budgets count from the register nearest the mean clock arrival, which is found
# again on the extracted wires, as sign-off finds it
read_constraints

set before {}
foreach scene $scenes {
    dict set before $scene [list [scene_slack $scene max] [scene_slack $scene min]]
}
report_checks -scene func_slow -path_delay max -group_path_count 10 -digits 1 > $reports/eco_before_setup.txt
report_checks -scene func_fast -path_delay min -group_path_count 10 -digits 1 > $reports/eco_before_hold.txt
without_test_constants {
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_before_electrical.txt
}

# SRAM branch trim. Hold repair and routing move each bank's register arrivals by up to
# 35 ps after the branch was aimed, so a branch whose lead on the routed wires has left
# 58 to 92 ps gets the buffer size that brings it back just inside. A smaller lead costs
# the lookup paths that start at the SRAMs as much, so a long lead is cut only to 88 ps.
set_mode func
set branch_masters {BUFx2 BUFx3 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f BUFx24}
set bank_registers [dict create]
foreach pin [all_registers -clock_pins -clock [get_clocks clk]] {
    if {[regexp {^g_bank\\?\[([0-9]+)\\?\]\.} [get_full_name [get_cells -of_objects $pin]] -> bank]} {
        dict lappend bank_registers $bank [get_property $pin arrival_max_rise]
    }
}
proc branch_lead {bank register_mean} {
    set arrivals {}
    foreach iterm [[[ord::get_db_block] findNet sram_clock_$bank] getITerms] {
        if {[$iterm isOutputSignal]} continue
        lappend arrivals [get_property [get_pins [[$iterm getInst] getName]/clk] arrival_max_rise]
    }
    expr {$register_mean - [tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}
set branch_sizes [dict create]
set trim_report [open $reports/eco_sram_branch.txt w]
dict for {bank arrivals} $bank_registers {
    set register_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set buffer [[ord::get_db_block] findInst sram_clock_buffer_$bank]
    set original [[$buffer getMaster] getName]
    set lead [branch_lead $bank $register_mean]
    set line [format "bank %s lead %.1f ps with %s" $bank $lead $original]
    if {$lead < 58.0 || $lead > 92.0} {
        set aim [expr {$lead > 92.0 ? 88.0 : 62.0}]
        set best $original
        set best_error [expr {abs($lead - $aim)}]
        foreach size $branch_masters {
            replace_cell [get_cells sram_clock_buffer_$bank] ${size}_ASAP7_75t_L
            set trial [branch_lead $bank $register_mean]
            if {abs($trial - $aim) < $best_error} {
                set best ${size}_ASAP7_75t_L
                set best_error [expr {abs($trial - $aim)}]
                set best_lead $trial
            }
        }
        replace_cell [get_cells sram_clock_buffer_$bank] $original
        if {$best ne $original} {
            dict set branch_sizes $bank $best
            append line [format ", %s expected to give %.1f ps" $best $best_lead]
        }
    }
    puts $trim_report $line
    puts "eco: $line"
}
close $trim_report

# Repair only when something misses: a new route costs most of this stage
hold_needs_write $reports/hold_needs_eco.tsv $hold_margin
set setup_slack [scene_slack func_slow max]
set hold_slack [tcl::mathfunc::min {*}[lmap scene $scenes { scene_slack $scene min }]]
set electrical [file size $reports/eco_before_electrical.txt]
set repaired 0
if {$setup_slack < $eco_setup_margin || $hold_slack < $hold_margin || $electrical > 0 || [dict size $branch_sizes]} {
    set repaired 1
    set_routing_layers -signal $signal_layers -clock $clock_layers
    remove_fillers
    global_route -start_incremental
    dict for {bank master} $branch_sizes {
        replace_cell [get_cells sram_clock_buffer_$bank] $master
    }
    without_test_constants { repair_design -slew_margin 10 }
    repair_timing -setup -setup_margin $eco_setup_margin
    repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
    detailed_placement
    global_route -end_incremental

    file delete $reports/eco_drc.rpt
    detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter 64 -droute_time_limit 1800 -verbose 1
    filler_placement $filler_cells
    global_connect
    check_placement -verbose -report_file_name $reports/eco_check.txt
}
hold_cells_write $reports/hold_cells_eco.txt

set violations 0
if {[file exists $reports/eco_drc.rpt]} {
    set drc [open $reports/eco_drc.rpt]
    set violations [regexp -all {violation type} [read $drc]]
    close $drc
}

# The extraction of the result follows in a step of its own, and the final stage times it
write_db $::env(FLOW_DIR)/eco.odb
write_def $::env(FLOW_DIR)/eco.def
foreach scene $scenes {
    lassign [dict get $before $scene] setup hold
    puts [format "eco: %-10s before the ECO setup %6.1f ps, hold %6.1f ps" $scene $setup $hold]
}
puts "eco: repaired $repaired, router violations $violations"
if {$violations > 0} {
    error "eco: $violations violations left after detailed routing, see $reports/eco_drc.rpt"
}
