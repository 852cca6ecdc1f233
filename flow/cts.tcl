# Clock trees, the SRAM branch and timing repair with propagated clocks
set previous_stage place
set both_modes 1
source [file dirname [info script]]/open.tcl
set reports $::env(FLOW_DIR)/reports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock nets are routed on M4 to M7, so they are estimated as M5 rather than with the
# platform's clock value, which is nearly three times M5's resistance.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# The tree builder would put all 24 SRAMs on one macro tree far ahead of the registers.
# Their clock pins come off the clock net here and get a branch of their own below.
set sram_pins [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![regexp {bank[^0-9]*([0-9]+)} [$inst getName] -> bank]} {
        error "cts: macro [$inst getName] names no bank"
    }
    set pin [$inst findITerm clk]
    dict lappend sram_pins $bank $pin
    $pin disconnect
}

clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_buffer -max_skew $clock_max_skew
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# Mean arrival at each bank's registers, which the SRAMs of that bank must lead. Tiles sit
# at different depths of the tree, so one mean for the whole die would spread the leads.
set bank_arrivals [dict create]
foreach pin [all_registers -clock_pins -clock [get_clocks clk]] {
    set name [get_full_name [get_cells -of_objects $pin]]
    if {![regexp {^g_bank\\?\[([0-9]+)\\?\]\.} $name -> bank]} continue
    dict lappend bank_arrivals $bank [get_property $pin arrival_max_rise]
}
set sram_targets [dict create]
dict for {bank arrivals} $bank_arrivals {
    set register_arrival [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    dict set sram_targets $bank [expr {$register_arrival - $sram_clock_lead}]
    puts [format "cts: bank %s mean register arrival %.1f ps, SRAM target %.1f ps" \
        $bank $register_arrival [dict get $sram_targets $bank]]
}

# Buffers of the clk tree, with the arrival at their outputs
set tree {}
set nets [list [[$block findBTerm clk] getNet]]
while {[llength $nets]} {
    set next {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]] || [$iterm isOutputSignal]} continue
            set output [[$inst findITerm Y] getNet]
            lappend tree [list $inst $output [get_property [get_pins [$inst getName]/Y] arrival_max_rise]]
            lappend next $output
        }
    }
    set nets $next
}

# SRAM branch: a buffer beside each tile's three clock pins, fed from the tree net whose
# arrival brings the pins closest to the target. The buffer and the wire from the tree add
# 65 to 110 ps, and a tile far from the root may need a net of the tree's second level
# over 200 um away, so the sixteen most likely nets are each tried and timed. A net later
# than 40 ps before the target can't serve.
set reach [expr {$sram_branch_reach * $dbu}]

# A branch wire of 100 um or more is routed on M6 and M7, which the M5 estimate makes up to
# 35 ps too slow, so the branches are timed with M7's resistance and then the tree's
# estimate comes back.
set_wire_rc -clock -layer M7
proc sram_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property [get_pins [[$pin getInst] getName]/clk] arrival_max_rise]}]
    }
    expr {$total / [llength $pins]}
}
dict for {bank pins} $sram_pins {
    set sram_target [dict get $sram_targets $bank]
    set x 0
    set y 0
    foreach pin $pins {
        lassign [$pin getAvgXY] -> px py
        incr x $px
        incr y $py
    }
    set x [expr {$x / [llength $pins]}]
    set y [expr {$y / [llength $pins]}]

    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_buffer] "sram_clock_buffer_$bank"]
    set net [odb::dbNet_create $block "sram_clock_$bank"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach pin $pins {
        $pin connect $net
    }
    set half_width [expr {[[$buffer getMaster] getWidth] / 2}]
    $buffer setPlacementStatus PLACED

    set candidates {}
    foreach node $tree {
        lassign $node inst tree_net arrival
        lassign [$inst getLocation] ix iy
        set distance [expr {abs($ix - $x) + abs($iy - $y)}]
        if {$distance > $reach || $arrival > $sram_target - 40.0} continue
        set guess [expr {$arrival + 65.0 + 0.25 * $distance / $dbu}]
        lappend candidates [list [expr {abs($guess - $sram_target)}] $tree_net]
    }
    if {![llength $candidates]} {
        error "cts: no tree net within $sram_branch_reach um of the SRAMs of bank $bank"
    }

    set spot [list [expr {$x - $half_width}] $y]
    $buffer setLocation {*}$spot
    set best ""
    set best_error 1e9
    foreach candidate [lrange [lsort -real -index 0 $candidates] 0 15] {
        set tree_net [lindex $candidate 1]
        [$buffer findITerm A] connect $tree_net
        estimate_parasitics -placement
        set error [expr {abs([sram_arrival $pins] - $sram_target)}]
        if {$error < $best_error} {
            set best $tree_net
            set best_error $error
        }
        [$buffer findITerm A] disconnect
    }
    [$buffer findITerm A] connect $best
    estimate_parasitics -placement
    puts [format "cts: bank %s SRAM branch from %s, %+.1f ps from its target" \
        $bank [$best getName] [expr {[sram_arrival $pins] - $sram_target}]]
}
set_wire_rc -clock -layer M5
detailed_placement
estimate_parasitics -placement

set sram_report [open $reports/cts_sram_clock.txt w]
dict for {bank pins} $sram_pins {
    puts $sram_report [format "bank %s target %.1f ps" $bank [dict get $sram_targets $bank]]
    foreach pin $pins {
        set name [[$pin getInst] getName]/clk
        puts $sram_report [format "%-45s %6.1f ps" $name [get_property [get_pins $name] arrival_max_rise]]
    }
}
close $sram_report

report_clock_skew -digits 1 > $reports/cts_skew.txt
report_clock_latency -digits 1 > $reports/cts_latency.txt

# Setup at the slow corner, then hold at both corners in both modes
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose -report_file_name $reports/cts_check.txt

# Timing with propagated clocks
estimate_parasitics -placement
foreach scene {func_slow func_fast shift_slow shift_fast} {
    report_checks -scene $scene -path_delay max -group_path_count 10 -digits 1 > $reports/cts_setup_$scene.txt
    report_checks -scene $scene -path_delay min -group_path_count 10 -digits 1 > $reports/cts_hold_$scene.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.txt
report_design_area > $reports/cts_area.txt

set figures {}
foreach scene {func_slow func_fast shift_slow shift_fast} {
    lappend figures setup_${scene}_ps [format %.1f [scene_slack $scene max]]
    lappend figures hold_${scene}_ps [format %.1f [scene_slack $scene min]]
}
lappend figures tns_ps [format %.1f [sta::total_negative_slack -max]]
set metrics [open $reports/cts_metrics.txt w]
foreach {name value} $figures {
    puts $metrics "$name $value"
    puts "cts: $name $value"
}
close $metrics

write_db $::env(FLOW_DIR)/cts.odb
