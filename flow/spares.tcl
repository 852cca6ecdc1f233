# Spare cells for metal-only changes, fixed in place before global placement
set previous_stage scan_swap
source [file dirname [info script]]/open.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Each kind takes the master that the netlist uses most
set usage [dict create]
foreach inst [$block getInsts] {
    dict incr usage [[$inst getMaster] getName]
}
proc most_used {pattern} {
    global usage
    set best ""
    set best_count 0
    dict for {master count} $usage {
        if {[string match $pattern $master] && $count > $best_count} {
            set best $master
            set best_count $count
        }
    }
    if {$best eq ""} {
        error "spares: the netlist uses no $pattern"
    }
    return $best
}
set mix {}
foreach {pattern count} $spare_mix {
    lappend mix [most_used $pattern] $count
}
set tie_master [$db findMaster $spare_tie_cell]
puts "spares: mix per cluster $mix"

# Free row space. Rows were cut around the macros and their halos when the taps went in,
# so only taps and cells placed here take space.
set rows [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth] [$box yMax]]
}
set taken [dict create]
proc take {y x0 x1} {
    global taken
    dict lappend taken $y [list $x0 $x1]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    take [$box yMin] [$box xMin] [$box xMax]
}

# First free, site-aligned place for a width in a row piece, at or right of x
proc free_place {y piece x width} {
    global taken
    lassign $piece row_x0 row_x1 orient site
    set x [expr {$row_x0 + (max($x, $row_x0) - $row_x0 + $site - 1) / $site * $site}]
    set moved 1
    while {$moved} {
        set moved 0
        if {[dict exists $taken $y]} {
            foreach span [dict get $taken $y] {
                lassign $span x0 x1
                if {$x < $x1 && $x + $width > $x0} {
                    set x [expr {$row_x0 + ($x1 - $row_x0 + $site - 1) / $site * $site}]
                    set moved 1
                }
            }
        }
    }
    if {$x + $width > $row_x1} { return "" }
    return $x
}

# A cluster fills rows outward from its centre, each row over the cluster's width
proc place_cluster {name center_x center_y masters} {
    global rows dbu block spare_cluster_width
    set half [expr {round($spare_cluster_width * $dbu / 2)}]
    set cx [expr {round($center_x * $dbu)}]
    set cy [expr {round($center_y * $dbu)}]
    set by_distance [lsort -integer -index 0 [lmap y [dict keys $rows] { list [expr {abs($y - $cy)}] $y }]]
    set placed {}
    set index 0
    foreach entry $by_distance {
        set y [lindex $entry 1]
        foreach piece [dict get $rows $y] {
            lassign $piece row_x0 row_x1 orient
            if {$row_x1 < $cx - $half || $row_x0 > $cx + $half} continue
            set x [expr {$cx - $half}]
            while {$index < [llength $masters]} {
                set master [lindex $masters $index]
                set width [$master getWidth]
                set x [free_place $y $piece $x $width]
                if {$x eq "" || $x + $width > $cx + $half} break
                set inst [odb::dbInst_create $block $master "${name}_$index"]
                $inst setOrient $orient
                $inst setLocation $x $y
                $inst setPlacementStatus FIRM
                take $y $x [expr {$x + $width}]
                lappend placed $inst
                set x [expr {$x + $width}]
                incr index
            }
        }
        if {$index == [llength $masters]} break
    }
    if {$index < [llength $masters]} {
        error "spares: no room for cluster $name near ($center_x, $center_y)"
    }
    return $placed
}

# Inputs go low through tie cells, a few loads each. Flops keep their clock and scan enable,
# and the chains take their scan input.
set clock_net [[$block findBTerm clk] getNet]
set scan_enable [$block findNet scan_en]
proc tie_cluster {name cells} {
    global block tie_master spare_tie_fanout clock_net scan_enable
    set loads {}
    foreach inst $cells {
        set is_flop [string match SDFH* [[$inst getMaster] getName]]
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
            set pin [$mterm getName]
            if {$is_flop && $pin eq "CLK"} {
                $iterm connect $clock_net
            } elseif {$is_flop && $pin eq "SE"} {
                $iterm connect $scan_enable
            } elseif {!($is_flop && $pin eq "SI")} {
                lappend loads $iterm
            }
        }
    }
    set ties {}
    for {set first 0} {$first < [llength $loads]} {incr first $spare_tie_fanout} {
        set tie_name "${name}_tie[llength $ties]"
        set net [odb::dbNet_create $block $tie_name]
        foreach iterm [lrange $loads $first [expr {$first + $spare_tie_fanout - 1}]] {
            $iterm connect $net
        }
        lappend ties $tie_name $net
    }
    return $ties
}

proc spare_cluster {name center_x center_y} {
    global mix db tie_master
    set masters {}
    foreach {master count} $mix {
        for {set i 0} {$i < $count} {incr i} {
            lappend masters [$db findMaster $master]
        }
    }
    set cells [place_cluster $name $center_x $center_y $masters]
    set ties [tie_cluster $name $cells]
    set tie_masters [lrepeat [expr {[llength $ties] / 2}] $tie_master]
    set tie_cells [place_cluster ${name}_tie $center_x $center_y $tie_masters]
    foreach tie $tie_cells {name net} $ties {
        [lindex [lmap iterm [$tie getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0] connect $net
        $net setDoNotTouch 1
    }
    foreach inst [concat $cells $tie_cells] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
        }
    }
    return [llength [concat $cells $tie_cells]]
}

# Regions, found from the macros: the hub strip under the lowest tile, and for each bank
# its logic channel between the two tag macros, below the state macro, and the band of rows
# above the tile
set banks [dict create]
set lowest 1e12
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    regexp {bank[^0-9]*([0-9]+)} [$inst getName] -> bank
    set box [$inst getBBox]
    dict lappend banks $bank [list [[$inst getMaster] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set lowest [expr {min($lowest, [$box yMin])}]
}
set core [$block getCoreArea]
set hub_bottom [expr {double([$core yMin]) / $dbu}]
set hub_top [expr {double($lowest) / $dbu - $macro_lift}]
set hub_left [expr {double([$core xMin]) / $dbu}]
set hub_right [expr {double([$core xMax]) / $dbu}]

set spares 0
set clusters 0
for {set column 0} {$column < $hub_spare_columns} {incr column} {
    for {set row 0} {$row < $hub_spare_rows} {incr row} {
        set x [expr {$hub_left + ($hub_right - $hub_left) * ($column + 0.5) / $hub_spare_columns}]
        set y [expr {$hub_bottom + ($hub_top - $hub_bottom) * ($row + 0.5) / $hub_spare_rows}]
        incr spares [spare_cluster spare_hub_${column}_$row $x $y]
        incr clusters
    }
}

foreach bank [lsort -integer [dict keys $banks]] {
    set tags {}
    foreach macro [dict get $banks $bank] {
        lassign $macro master x0 y0 x1 y1
        if {$master eq $tag_master} {
            lappend tags [list $x0 $y0 $x1 $y1]
        } else {
            set state_bottom [expr {double($y0) / $dbu}]
        }
    }
    set tags [lsort -integer -index 0 $tags]
    set channel_left [expr {double([lindex $tags 0 2]) / $dbu}]
    set channel_right [expr {double([lindex $tags 1 0]) / $dbu}]
    set tile_bottom [expr {double([lindex $tags 0 1]) / $dbu - $macro_lift}]
    set tile_top [expr {double([lindex $tags 0 3]) / $dbu}]
    set x [expr {($channel_left + $channel_right) / 2}]
    foreach share {0.25 0.75} part {low high} {
        set y [expr {$tile_bottom + ($state_bottom - $tile_bottom) * $share}]
        incr spares [spare_cluster spare_bank${bank}_$part $x $y]
        incr clusters
    }

    # The band above the tile ends at the next macro up or at the core's edge
    set band_top 1e12
    set tile_left [expr {[lindex $tags 0 0]}]
    set tile_right [expr {[lindex $tags 1 2]}]
    dict for {other macros} $banks {
        foreach macro $macros {
            lassign $macro master x0 y0 x1 y1
            if {$x1 > $tile_left && $x0 < $tile_right && $y0 > [lindex $tags 0 3]} {
                set band_top [expr {min($band_top, double($y0) / $dbu)}]
            }
        }
    }
    if {$band_top > 1e11} {
        set band_top $tile_top
        foreach row [$block getRows] {
            set box [$row getBBox]
            if {[$box xMax] > $tile_left && [$box xMin] < $tile_right && [$box yMin] >= [lindex $tags 0 3]} {
                set band_top [expr {max($band_top, double([$box yMax]) / $dbu)}]
            }
        }
    }
    incr spares [spare_cluster spare_bank${bank}_band $x [expr {($tile_top + $band_top) / 2}]]
    incr clusters
}
puts "spares: $spares cells in $clusters clusters"

global_connect
write_db $::env(FLOW_DIR)/spares.odb
