# Connectivity figures of the final database for the layout gate
source [file dirname [info script]]/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_db $::env(FLOW_DIR)/final.odb

set block [ord::get_db_block]
set die [$block getDieArea]

# signal nets with two or more pins and no wire
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins < 2} continue
    if {[$net getWire] eq "NULL"} {
        incr unrouted
        puts "connectivity: unrouted [$net getName]"
    }
}

# supply pins on no net
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} {
            incr unconnected
        }
    }
}

# macros outside the die, unplaced or turned; cells not placed
set illegal 0
set unplaced 0
foreach inst [$block getInsts] {
    set status [$inst getPlacementStatus]
    if {$status in {NONE UNPLACED}} {
        incr unplaced
    }
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set inside [expr {[$box xMin] >= [$die xMin] && [$box yMin] >= [$die yMin] \
        && [$box xMax] <= [$die xMax] && [$box yMax] <= [$die yMax]}]
    if {!$inside || $status ni {FIRM LOCKED PLACED} || [$inst getOrient] ni $macro_orientations} {
        incr illegal
        puts "connectivity: illegal macro [$inst getName] $status [$inst getOrient]"
    }
}

set out [open $::env(FLOW_DIR)/reports/final_connectivity.txt w]
puts $out "unrouted_nets $unrouted"
puts $out "unconnected_supply_pins $unconnected"
puts $out "illegal_macros $illegal"
puts $out "unplaced_cells $unplaced"
close $out
puts "connectivity: $unrouted unrouted nets, $unconnected supply pins on no net, $illegal illegal macros, $unplaced unplaced cells"
