# Holds a placed DEF and the flow's settings to the floorplan and scan targets
source [file dirname [info script]]/../flow/settings.tcl

set failures 0
proc fail {text} {
    global failures
    puts "check_floorplan: FAIL $text"
    incr failures
}
proc pass {text} {
    puts "check_floorplan: ok $text"
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Outline: the L of the settings, not its bounding box
set points [[$block getDieAreaPolygon] getPoints]
set outline {}
for {set i 0} {$i < [$points size]} {incr i} {
    set point [$points get $i]
    set corner [list [expr {[$point getX] / $dbu}] [expr {[$point getY] / $dbu}]]
    if {$corner ne [lindex $outline 0]} {
        lappend outline $corner
    }
}
set expected [list [list 0 0] [list $die_width 0] [list $die_width $arm_bottom] [list $arm_width $arm_bottom] \
    [list $arm_width $die_height] [list 0 $die_height]]
set found_corners [lsort [lmap p $outline { format "%.3f %.3f" {*}$p }]]
set expected_corners [lsort [lmap p $expected { format "%.3f %.3f" {*}$p }]]
if {$found_corners ne $expected_corners} {
    fail "die outline [join $outline {, }] is not the L of the settings"
} else {
    pass "die is the L, [llength $outline] corners"
}
set l_area 0.0
foreach a $outline b [concat [lrange $outline 1 end] [list [lindex $outline 0]]] {
    set l_area [expr {$l_area + [lindex $a 0] * [lindex $b 1] - [lindex $b 0] * [lindex $a 1]}]
}
set l_area [expr {abs($l_area) / 2}]

# Macros: all 24 of the two shapes, upright
set macros {}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        lappend macros $inst
    }
}
set tags [llength [lsearch -all [lmap m $macros { [$m getMaster] getName }] $tag_master]]
set states [llength [lsearch -all [lmap m $macros { [$m getMaster] getName }] $state_master]]
if {$tags != 16 || $states != 8 || [llength $macros] != 24} {
    fail "macros: $tags $tag_master, $states $state_master, [llength $macros] in all; expected 16, 8 and 24"
} else {
    pass "24 macros"
}
foreach inst $macros {
    if {[$inst getOrient] ni $macro_orientations} {
        fail "macro [$inst getName] stands in [$inst getOrient], not in one of $macro_orientations"
    }
    if {![$inst isFixed]} {
        fail "macro [$inst getName] is not fixed"
    }
}

# Utilization over the L
set utilization [expr {$cell_area / $l_area}]
if {$utilization > $utilization_ceiling} {
    fail [format "utilization over the L %.1f%% is above %.1f%%" [expr {100 * $utilization}] [expr {100 * $utilization_ceiling}]]
} else {
    pass [format "utilization over the L %.1f%% (%.0f of %.0f um2, target at freeze %.0f%%)" \
        [expr {100 * $utilization}] $cell_area $l_area [expr {100 * $utilization_target}]]
}

# Keep-outs: no cell in the notch or in a macro's halo
set halos [lmap inst $macros {
    set box [$inst getBBox]
    list [expr {[$box xMin] / $dbu - $macro_halo}] [expr {[$box yMin] / $dbu - $macro_halo}] \
        [expr {[$box xMax] / $dbu + $macro_halo}] [expr {[$box yMax] / $dbu + $macro_halo}]
}]
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / $dbu}]
    set y0 [expr {[$box yMin] / $dbu}]
    set x1 [expr {[$box xMax] / $dbu}]
    set y1 [expr {[$box yMax] / $dbu}]
    if {$x1 > $arm_width && $y1 > $arm_bottom} {
        fail "cell [$inst getName] lies in the notch"
        incr intruders
        continue
    }
    foreach halo $halos {
        lassign $halo hx0 hy0 hx1 hy1
        if {$x0 < $hx1 - 1e-3 && $x1 > $hx0 + 1e-3 && $y0 < $hy1 - 1e-3 && $y1 > $hy0 + 1e-3} {
            fail "cell [$inst getName] lies in a macro halo"
            incr intruders
            break
        }
    }
    if {$intruders > 20} break
}
if {$intruders == 0} {
    pass "no cell in the notch or in a macro halo"
}

# Pin sides
proc pin_box {bterm} {
    global dbu
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            return [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] \
                [expr {[$box yMax] / $dbu}] [[$box getTechLayer] getName]]
        }
    }
    return {}
}
set misplaced 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [pin_box $bterm]
    if {$box eq {}} {
        fail "pin $name is not placed"
        incr misplaced
        continue
    }
    lassign $box x0 y0 x1 y1 layer
    if {[regexp {^(clk|rst_n|reg_clk|reg_rst_n|host_|csr_|scan_|test_mode)} $name]} {
        set where west
        set ok [expr {$x0 < 0.001 && $y1 <= $west_pins_top}]
    } elseif {[regexp {^(be_|flush_)} $name]} {
        set where south
        set ok [expr {$y0 < 0.001}]
    } elseif {[regexp {^release_} $name]} {
        set where "notch inner edges, near the inner corner"
        # The router keeps pins 96 nm clear of the notch, so they end just inside its edge.
        set on_arm_top [expr {$y1 <= $arm_bottom && $arm_bottom - $y1 < 0.1 && $x0 >= $arm_width && $x0 < $arm_width + 20}]
        set on_arm_side [expr {$x1 <= $arm_width && $arm_width - $x1 < 0.1 && $y0 >= $arm_bottom && $y0 < $arm_bottom + 20}]
        set ok [expr {$on_arm_top || $on_arm_side}]
    } else {
        set where "a side of its own"
        set ok 0
    }
    if {!$ok} {
        fail "pin $name at ($x0, $y0) is not on the $where"
        incr misplaced
    }
    if {[lsearch -exact {M1 M2 M3 M4 M5 M6 M7} $layer] < 0} {
        fail "pin $name is on $layer, above the signal layers"
        incr misplaced
    }
}
if {$misplaced == 0} {
    pass "every pin on its side"
}

# Routing layers for signals
set top [lindex [split $signal_layers -] end]
if {[lsearch -exact {M1 M2 M3 M4 M5 M6 M7} $top] < 0 || $top ne $top_signal_layer} {
    fail "signal layers $signal_layers end above M7"
} else {
    pass "signals routed on $signal_layers, M8 and M9 kept for power"
}

# Scan chains, traced from scan_in through SI and QN to scan_out, through the buffers and
# inverter pairs that repair puts on the way
proc loads {net {inverted 0}} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port [$bterm getName] $inverted] }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* $master] && $pin eq "SI"} {
            lappend found [list flop $inst $inverted]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set flip [expr {[regexp {^(INV|CKINV)} $master] ? !$inverted : $inverted}]
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend found {*}[loads [$out getNet] $flip] }
            }
        }
    }
    return $found
}
proc driving_flop {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        set master [[$driver getMaster] getName]
        if {[string match SDFH* $master]} { return $driver }
        if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            return [driving_flop [[$driver findITerm A] getNet]]
        }
    }
    return ""
}
proc clock_port {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        foreach pin {CLK A} {
            set input [[$iterm getInst] findITerm $pin]
            if {$input ne "NULL" && [$input getNet] ne "NULL"} { return [clock_port [$input getNet]] }
        }
    }
    return ""
}

set on_chain [dict create]
set lengths [dict create]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set clock [expr {$chain < $core_chains ? "clk" : "reg_clk"}]
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fail "chain $chain: scan_in\[$chain\] drives nothing"
        continue
    }
    set net [$bterm getNet]
    set length 0
    set ended ""
    while {1} {
        set next [loads $net]
        set flops [lsearch -all -inline -index 0 $next flop]
        set ports [lsearch -all -inline -index 0 $next port]
        if {[llength $flops] > 1} {
            fail "chain $chain forks after $length flops"
            break
        }
        if {[llength $flops] == 1} {
            lassign [lindex $flops 0] kind flop inverted
            if {$inverted} {
                fail "chain $chain inverts before [$flop getName]"
            }
            if {[dict exists $on_chain [$flop getName]]} {
                fail "chain $chain meets [$flop getName] a second time"
                break
            }
            dict set on_chain [$flop getName] $chain
            if {[clock_port [[$flop findITerm CLK] getNet]] ne $clock} {
                fail "chain $chain holds [$flop getName], which is not on $clock"
            }
            incr length
            set last $flop
            set net [[$flop findITerm QN] getNet]
            continue
        }
        set ended [lindex $ports 0 1]
        set end [lsearch -exact -inline -index 1 $ports "scan_out\[$chain\]"]
        if {$end ne ""} {
            lassign $end kind ended inverted
        }
        if {$end ne "" && $inverted} {
            fail "chain $chain inverts before $ended"
        }
        break
    }
    if {$ended ne "scan_out\[$chain\]"} {
        fail "chain $chain ends at '$ended' after $length flops, not at scan_out\[$chain\]"
    } elseif {$length > 0} {
        set source [driving_flop [[$last findITerm D] getNet]]
        if {$source ne "" && [clock_port [[$source findITerm CLK] getNet]] ne $clock} {
            fail "chain $chain ends on [$last getName], the first stage of a synchronizer"
        }
    }
    dict lappend lengths $clock $length
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
}
if {$scan_flops != [dict size $on_chain]} {
    fail "[expr {$scan_flops - [dict size $on_chain]}] of $scan_flops scan flops are on no chain"
}
dict for {clock counts} $lengths {
    set spread [expr {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts]}]
    if {$spread > 1} {
        fail "chains on $clock are not balanced: [join $counts {, }] flops"
    } else {
        pass "[llength $counts] chains on $clock of [join [lsort -unique -integer $counts] { or }] flops"
    }
}

# Spare cells: the mix in the hub strip and in every bank tile, inputs tied low, and every
# cell of the block within reach of one
set tile_boxes [dict create]
foreach inst $macros {
    if {![regexp {bank[^0-9]*([0-9]+)} [$inst getName] -> bank]} continue
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / $dbu - $macro_gap}]
    set x1 [expr {[$box xMax] / $dbu + $macro_gap}]
    if {[$inst getMaster] ne "NULL" && [[$inst getMaster] getName] eq $tag_master} {
        set y0 [expr {[$box yMin] / $dbu - $macro_lift}]
        set y1 [expr {$y0 + $tile_height}]
        if {[dict exists $tile_boxes $bank]} {
            lassign [dict get $tile_boxes $bank] ox0 oy0 ox1 oy1
            set x0 [expr {min($x0, $ox0)}]
            set x1 [expr {max($x1, $ox1)}]
        }
        dict set tile_boxes $bank [list $x0 $y0 $x1 $y1]
    }
}
# The top row of tiles also holds the rows of the top margin
dict for {bank tile} $tile_boxes {
    lassign $tile x0 y0 x1 y1
    set covered 0
    dict for {other box} $tile_boxes {
        lassign $box ox0 oy0 ox1 oy1
        if {$ox0 < $x1 && $ox1 > $x0 && $oy0 >= $y1 - 1e-3} { set covered 1 }
    }
    if {!$covered && $x1 <= $arm_width + 1e-3} {
        dict set tile_boxes $bank [list $x0 $y0 $x1 $die_height]
    }
}
set kinds [dict create]
foreach {pattern count} $spare_mix {
    dict set kinds [string map {* {}} $pattern] $count
}
set regions [dict create]
set spare_points {}
set spare_count 0
set logic_points [dict create]
set logic_count 0
set untied 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[$inst getMaster] eq "NULL" || [[$inst getMaster] isBlock]} continue
    if {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP_PRE ENDCAP CORE_SPACER}} continue
    if {[string match FILL* $master]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {![string match spare* [$inst getName]]} {
        dict set logic_points [expr {int($x / 5)}],[expr {int($y / 5)}] [list $x $y]
        incr logic_count
        continue
    }
    incr spare_count
    lappend spare_points [list $x $y]
    set region ""
    if {$y < $hub_height} {
        set region hub
    }
    dict for {bank tile} $tile_boxes {
        lassign $tile tx0 ty0 tx1 ty1
        if {$x >= $tx0 && $x < $tx1 && $y >= $ty0 && $y < $ty1} { set region "bank $bank" }
    }
    if {$region eq ""} {
        fail "spare [$inst getName] at ($x, $y) lies in no region"
        continue
    }
    dict for {kind count} $kinds {
        if {[string match $kind* $master]} { dict incr regions "$region $kind" }
    }
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
        if {[string match SDFH* $master] && [$mterm getName] in {CLK SE SI}} continue
        set net [$iterm getNet]
        set tied 0
        if {$net ne "NULL"} {
            foreach driver [$net getITerms] {
                if {[$driver isOutputSignal] && [string match TIELO* [[[$driver getInst] getMaster] getName]]} { set tied 1 }
            }
        }
        if {!$tied} {
            fail "spare [$inst getName] pin [$mterm getName] is not tied low"
            incr untied
        }
    }
}
set short 0
foreach region [concat hub [lmap bank [lsort -integer [dict keys $tile_boxes]] { set bank "bank $bank" }]] {
    set counts {}
    dict for {kind count} $kinds {
        set found [expr {[dict exists $regions "$region $kind"] ? [dict get $regions "$region $kind"] : 0}]
        lappend counts "$found $kind"
        if {$found < $count} {
            fail "$region holds $found spare $kind, less than one cluster's $count"
            incr short
        }
    }
    puts "check_floorplan: spares in $region: [join $counts {, }]"
}
set share [expr {$logic_count ? 100.0 * $spare_count / $logic_count : 0}]
if {$share < 0.8 || $share > 1.5} {
    fail [format "%d spare cells are %.2f%% of %d cells, outside 0.8 to 1.5%%" $spare_count $share $logic_count]
} elseif {$short == 0 && $untied == 0} {
    pass [format "%d spare cells, %.2f%% of %d cells, in the hub strip and every tile, inputs tied low" \
        $spare_count $share $logic_count]
}

# Reach, over the cells gathered in 5 um squares
set farthest 0.0
set beyond 0
dict for {square point} $logic_points {
    lassign $point x y
    set nearest 1e9
    foreach spare $spare_points {
        lassign $spare sx sy
        set nearest [expr {min($nearest, hypot($x - $sx, $y - $sy))}]
    }
    set farthest [expr {max($farthest, $nearest)}]
    if {$nearest > $spare_reach} { incr beyond }
}
if {$beyond > 0} {
    fail [format "%d squares of cells lie over %.0f um from a spare cell, the farthest %.1f um" $beyond $spare_reach $farthest]
} else {
    pass [format "every cell within %.1f um of a spare cell" $farthest]
}

if {$failures} {
    puts "check_floorplan: $failures failures"
    exit 1
}
puts "check_floorplan: passed"
exit 0
