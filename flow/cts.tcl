# Clock trees, the SRAM branch and timing repair with propagated clocks
set previous_stage place
set both_modes 1
source [file dirname [info script]]/open.tcl
set reports $::env(FLOW_DIR)/reports
source [file dirname [info script]]/hold_report.tcl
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

# Scan chains in clock leaf order. A shift link between flops of two leaves carries the
# skew between them, and in release 1.0 nine of every ten hold buffers sat on shift links.
# Each chain keeps its flops and its last flop, and its other flops follow each other leaf
# by leaf, the leaves from the latest clock arrival to the earliest, so that a link between
# two leaves launches no earlier than it captures.
proc scan_source {net} {
    while {1} {
        if {[llength [$net getBTerms]]} {
            return [lindex [$net getBTerms] 0]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} {
            error "cts: scan net [$net getName] has no driver"
        }
        set master [[$driver getMaster] getName]
        if {[string match SDFH* $master]} {
            return $driver
        }
        if {![string match BUF* $master] && ![string match INV* $master]} {
            error "cts: scan net [$net getName] is driven by $master"
        }
        set net [[$driver findITerm A] getNet]
    }
}
set clock_arrivals [dict create]
foreach pin [all_registers -clock_pins] {
    dict set clock_arrivals [sta::sta_to_db_inst [$pin instance]] [get_property $pin arrival_max_rise]
}
set next_in_chain [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set source [scan_source [[$inst findITerm SI] getNet]]
    dict set next_in_chain $source $inst
}
set links_across 0
set links_across_before 0
set chain_buffers_removed 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set members {}
    set node $scan_in
    while {[dict exists $next_in_chain $node]} {
        set node [dict get $next_in_chain $node]
        lappend members $node
    }
    if {[llength $members] < 2} {
        error "cts: scan chain $chain has [llength $members] flops"
    }
    set head_net [[[lindex $members 0] findITerm SI] getNet]
    set last [lindex $members end]

    set leaf_arrivals [dict create]
    foreach flop [lrange $members 0 end-1] {
        set arrival 0.0
        if {[dict exists $clock_arrivals $flop]} {
            set arrival [dict get $clock_arrivals $flop]
        }
        dict lappend leaf_arrivals [[$flop findITerm CLK] getNet] $arrival
    }
    set leaf_rank [dict create]
    set rank 0
    foreach item [lsort -real -decreasing -index 1 [lmap {leaf arrivals} $leaf_arrivals {
        list $leaf [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    }]] {
        dict set leaf_rank [lindex $item 0] $rank
        incr rank
    }
    set keyed {}
    set index 0
    foreach flop [lrange $members 0 end-1] {
        lappend keyed [list [dict get $leaf_rank [[$flop findITerm CLK] getNet]] $index $flop]
        incr index
    }
    set ordered [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
    lappend ordered $last

    # Old link nets whose buffers serve only the chain are left without loads below
    set old_nets {}
    set previous ""
    foreach flop $members {
        set leaf [[$flop findITerm CLK] getNet]
        if {$previous ne "" && $leaf ne $previous} { incr links_across_before }
        set previous $leaf
        set si [$flop findITerm SI]
        lappend old_nets [[$si getNet] getName]
        $si disconnect
    }
    set net $head_net
    set previous ""
    foreach flop $ordered {
        [$flop findITerm SI] connect $net
        set net [[$flop findITerm QN] getNet]
        set leaf [[$flop findITerm CLK] getNet]
        if {$previous ne "" && $leaf ne $previous} { incr links_across }
        set previous $leaf
    }

    # Buffers and inverters left driving nothing
    set removed 1
    while {$removed} {
        set removed 0
        foreach name [lsort -unique $old_nets] {
            set old [$block findNet $name]
            if {$old eq "NULL" || [llength [$old getBTerms]] || [llength [$old getITerms]] != 1} continue
            set inst [[lindex [$old getITerms] 0] getInst]
            set master [[$inst getMaster] getName]
            if {![string match BUF* $master] && ![string match INV* $master]} continue
            lappend old_nets [[[$inst findITerm A] getNet] getName]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $old
            incr chain_buffers_removed
            set removed 1
        }
    }
}
puts "cts: scan links between clock leaves $links_across_before before reordering, $links_across after, $chain_buffers_removed buffers freed"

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
repair_timing -setup -setup_margin $early_setup_margin
hold_needs_write $reports/hold_needs_cts.tsv $hold_margin
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
hold_cells_write $reports/hold_cells_cts.txt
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
