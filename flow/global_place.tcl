# Global placement, then scan chains stitched by location
set previous_stage spares
source [file dirname [info script]]/open.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

global_placement -timing_driven -density $place_density

# Clock domain of a net: the clock port found back through buffers and clock gates
proc clock_port {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        foreach pin {CLK A} {
            set input [$driver findITerm $pin]
            if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                return [clock_port [$input getNet]]
            }
        }
    }
    return ""
}

# A flop whose D comes from a flop of the other clock, through buffers at most, is a
# synchronizer's first stage, and a chain must not end on it.
proc driving_flop {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        set master [[$driver getMaster] getName]
        if {[string match SDFH* $master]} {
            return $driver
        }
        if {[string match BUF* $master] || [string match INV* $master]} {
            return [driving_flop [[$driver findITerm A] getNet]]
        }
    }
    return ""
}

set domains [dict create]
set clock_of [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set port [clock_port [[$inst findITerm CLK] getNet]]
    dict set clock_of [$inst getName] $port
    lassign [$inst getLocation] x y
    dict lappend domains $port [list $inst $x $y]
}

# Order each domain along a serpentine of horizontal bands, then cut it into chains of
# equal length, so each chain covers one compact stretch of the die.
set band [expr {10 * $dbu}]
proc serpentine {flops band} {
    set keyed [lmap flop $flops {
        lassign $flop inst x y
        set row [expr {$y / $band}]
        list $row [expr {$row % 2 ? -$x : $x}] $inst
    }]
    lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

set plan [dict create clk [list 0 $core_chains] reg_clk [list $core_chains [expr {$scan_chains - $core_chains}]]]
dict for {clock span} $plan {
    lassign $span first count
    if {![dict exists $domains $clock]} {
        error "stitch: no scan flops on $clock"
    }
    set ordered [serpentine [dict get $domains $clock] $band]
    set total [llength $ordered]
    for {set i 0} {$i < $count} {incr i} {
        set chain [expr {$first + $i}]
        set members [lrange $ordered [expr {$i * $total / $count}] [expr {($i + 1) * $total / $count - 1}]]

        set last [lindex $members end]
        set source [driving_flop [[$last findITerm D] getNet]]
        if {$source ne "" && [dict get $clock_of [$source getName]] ne $clock && [llength $members] > 1} {
            set members [lreplace $members end-1 end $last [lindex $members end-1]]
        }

        set scan_in [$block findBTerm "scan_in\[$chain\]"]
        set net [$scan_in getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_in\[$chain\]"]
            $scan_in connect $net
        }
        foreach flop $members {
            [$flop findITerm SI] connect $net
            set net [[$flop findITerm QN] getNet]

            # A spare flop's output drives the chain alone
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "[$flop getName]_QN"]
                [$flop findITerm QN] connect $net
            }
        }

        # The port was tied low through a buffer: that buffer now takes the chain's end, so
        # the port keeps a net of its own even where the last flop also drives an output.
        set scan_out [$block findBTerm "scan_out\[$chain\]"]
        set out_net [$scan_out getNet]
        set buffer ""
        foreach iterm [$out_net getITerms] {
            if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                set buffer [$iterm getInst]
            }
        }
        if {$buffer eq ""} {
            foreach iterm [$out_net getITerms] {
                if {[$iterm isOutputSignal]} { $iterm disconnect }
            }
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$chain"]
            [$buffer findITerm Y] connect $out_net
            lassign [$last getLocation] x y
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
        }
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $net
        puts "stitch: chain $chain on $clock, [llength $members] flops"
    }
}

# Tie cells left without loads
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set net [[lindex [$inst getITerms] 0] getNet]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
    }
    if {$net eq "NULL" || [llength [$net getITerms]] == 1} {
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
    }
}

write_db $::env(FLOW_DIR)/global_place.odb
