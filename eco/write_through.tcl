# Write-through mode on release 1.1's routed layout, from spare cells and new metal alone
set previous_stage final
set both_modes 1
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/open.tcl
set eco_dir $::env(ECO_DIR)
set reports $eco_dir/reports
file mkdir $reports
source $::env(ECO_JOINS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Free spares by kind. A gate is free while its output is open, a flop while its data
# input hangs on a tie net.
set kinds {INVx1 inverter BUFx2 buffer NAND2x1 nand NOR2x1 nor AOI21x1 aoi OAI21x1 oai AO22x1 ao22 SDFHx1 flop}
set free [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name] || [string match *_tie* $name]} continue
    set kind ""
    foreach {prefix label} $kinds {
        if {[string match ${prefix}_* [[$inst getMaster] getName]]} { set kind $label }
    }
    if {$kind eq ""} continue
    if {$kind eq "flop"} {
        set net [[$inst findITerm D] getNet]
        if {$net eq "NULL" || ![string match spare_*_tie* [$net getName]]} continue
    } elseif {[[$inst findITerm Y] getNet] ne "NULL"} {
        continue
    }
    dict lappend free $kind $inst
}
set spares_before [dict map {kind cells} $free { llength $cells }]

proc cluster_of {inst} {
    regsub {_[0-9]+$} [$inst getName] {} cluster
    return $cluster
}

proc location {inst} {
    global dbu
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc driver_location {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [location [$iterm getInst]] }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [list [expr {[$box xMin] / $::dbu}] [expr {[$box yMin] / $::dbu}]]
    }
    error "eco: net [$net getName] has no driver"
}

# Nets whose wires must be redone
set touched [dict create]
proc touch {net} {
    global touched
    dict set touched [$net getName] $net
}

# The nearest free spare of a kind to a point takes its inputs from the given nets and
# drives a new net of the given name
set used {}
proc spare_gate {kind point inputs output} {
    global free block used
    lassign $point x y
    set best ""
    set best_distance 1e30
    foreach inst [dict get $free $kind] {
        lassign [location $inst] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "eco: no free $kind spare left" }
    dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] $best]
    # a used spare is logic now, and no longer kept from repair
    $best setDoNotTouch 0
    foreach {pin net} $inputs {
        rewire [$best findITerm $pin] $net
    }
    if {$kind eq "flop"} {
        set out [[$best findITerm QN] getNet]
    } else {
        set out [odb::dbNet_create $block $output]
        [$best findITerm Y] connect $out
    }
    touch $out
    lappend used [list $kind [$best getName] [cluster_of $best] $output [format %.1f $best_distance]]
    return $out
}

proc joined {key} {
    global joins block
    lassign [dict get $joins $key] sense names
    set net [$block findNet [lindex $names 0]]
    if {$net eq "NULL"} { error "eco: net [lindex $names 0] of $key is not in the database" }
    return [list $sense $net]
}

# Spares and their tie nets are do-not-touch, which odb enforces on a reconnection too
proc rewire {iterm net} {
    set inst [$iterm getInst]
    set old [$iterm getNet]
    set inst_kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    if {$old ne "NULL"} {
        touch $old
        set net_kept [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $net_kept
    }
    $iterm connect $net
    $inst setDoNotTouch $inst_kept
    touch $net
}

proc single_load {net} {
    set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    if {[llength $loads] != 1} { error "eco: [$net getName] has [llength $loads] loads, one was expected" }
    return [lindex $loads 0]
}

# Register side, beside the read-data register
set rdata_0 [$block findInst {u_csr.core_rdata_q[0]$_DFFE_PP_}]
set rdata_1 [$block findInst {u_csr.core_rdata_q[1]$_DFFE_PP_}]
foreach inst [list $rdata_0 $rdata_1] {
    if {$inst eq "NULL"} { error "eco: read-data register bits 0 and 1 not found" }
}
set here [location $rdata_0]

lassign [joined address_low_zero] sense low_zero
lassign [joined address_0] sense_0 address_0
lassign [joined address_1] sense_1 address_1
lassign [joined address_2] sense_2 address_2
lassign [joined write_strobe] sense_w write_strobe
lassign [joined read_load] sense_r read_load
lassign [joined write_data_0] sense_d write_data_0
if {"$sense $sense_0 $sense_1 $sense_2 $sense_w $sense_r $sense_d" ne "true true inverted true true inverted inverted"} {
    error "eco: the register side's nets came in other polarities than the gates below assume"
}

# Core reset: the candidate nearest the register
set core_reset ""
set nearest 1e30
foreach name [lindex [dict get $joins core_reset] 1] {
    set net [$block findNet $name]
    lassign [driver_location $net] x y
    set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
    if {$distance < $nearest} {
        set core_reset $net
        set nearest $distance
    }
}

# The register first, so that the read-data gates below take the spares nearest the
# read-data register: its data input is built further down
set control_n [spare_gate flop $here {} ""]
set control_flop [$block findInst [lindex [lindex $used end] 1]]
set control [spare_gate inverter $here [list A $control_n] eco_wt_control]

# Address decode: bits [9:3] and bit 1 low, and bits 2 and 0 both high or both low
set low_and_1 [spare_gate nand $here [list A $low_zero B $address_1] eco_wt_low_and_1_n]
set both_2_0 [spare_gate nand $here [list A $address_2 B $address_0] eco_wt_bits_2_0_n]
set neither_2_0 [spare_gate nor $here [list A $address_2 B $address_0] eco_wt_bits_2_0_none]

# Read data: bit 0 reads the register at 0x005 and no longer the revision's bit 0 at
# 0x000; bit 1 reads the revision's bit 1 there. Both sit on the read mux's late end,
# so each takes one AO22 beside the register.
set read_low [spare_gate nor $here [list A $read_load B $low_and_1] eco_wt_read_low]
set read_0_n [spare_gate nand $here [list A $read_low B $neither_2_0] eco_wt_read_0_n]
set read_low_n [spare_gate inverter $here [list A $read_low] eco_wt_read_low_n]
set read_5 [spare_gate nor $here [list A $read_low_n B $both_2_0] eco_wt_read_5]
set data_0_pin [$rdata_0 findITerm D]
set data_1_pin [$rdata_1 findITerm D]
set data_0 [$data_0_pin getNet]
set data_1 [$data_1_pin getNet]
set new_data_0 [spare_gate ao22 [location $rdata_0] [list A1 $data_0 A2 $read_0_n B1 $read_5 B2 $control] eco_wt_rdata_0]
set new_data_1 [spare_gate ao22 [location $rdata_1] [list A1 $data_1 A2 $data_1 B1 $read_low B2 $neither_2_0] eco_wt_rdata_1]
rewire $data_0_pin $new_data_0
rewire $data_1_pin $new_data_1

# Register data, reset by the core reset: D = !rst & (strobe ? wdata[0] : q)
set select_5 [spare_gate nor $here [list A $low_and_1 B $both_2_0] eco_wt_select_5]
set store_n [spare_gate nand $here [list A $write_strobe B $select_5] eco_wt_store_n]
set store [spare_gate inverter $here [list A $store_n] eco_wt_store]
set next_n [spare_gate ao22 $here [list A1 $store A2 $write_data_0 B1 $store_n B2 $control_n] eco_wt_next_n]
set next [spare_gate nor $here [list A $core_reset B $next_n] eco_wt_next]
rewire [$control_flop findITerm D] $next

# Each bank's copy sits next to the cell where its mask-empty term enters the way choice
set relays {}
set copies {}
foreach bank {0 1 2 3 4 5 6 7} {
    set entry [dict get $joins bank${bank}_mask_empty]
    if {[lindex $entry 0] eq "single"} {
        set net [$block findNet [lindex $entry 2]]
        set load [single_load $net]
    } else {
        set load [[$block findInst [lindex $entry 3]] findITerm [lindex $entry 4]]
    }
    set point [location [$load getInst]]
    set midpoint [list [expr {([lindex $here 0] + [lindex $point 0]) / 2}] [expr {([lindex $here 1] + [lindex $point 1]) / 2}]]
    set relay_n [spare_gate flop $midpoint {} ""]
    dict set relays $bank [$block findInst [lindex [lindex $used end] 1]]
    set relay_inverted [spare_gate inverter $midpoint [list A $relay_n] eco_wt_bank${bank}_relay]
    set relay_out [spare_gate buffer $midpoint [list A $relay_inverted] eco_wt_bank${bank}_leg]
    set copy_n [spare_gate flop $point {} ""]
    set copy [$block findInst [lindex [lindex $used end] 1]]
    dict set copies $bank $copy
    rewire [$copy findITerm D] $relay_out

    # OR the copy into the term, or AND its complement into the inverted term
    if {$entry eq [list single true [lindex $entry 2]]} {
        set term_n [spare_gate inverter $point [list A $net] eco_wt_bank${bank}_empty_n]
        set term [spare_gate nand $point [list A $term_n B $copy_n] eco_wt_bank${bank}_empty]
        rewire $load $term
    } elseif {[lindex $entry 0] eq "single"} {
        set kept [spare_gate nand $point [list A $net B $copy_n] eco_wt_bank${bank}_empty]
        set term [spare_gate inverter $point [list A $kept] eco_wt_bank${bank}_empty_n]
        rewire $load $term
    } else {
        set low [$block findNet [lindex $entry 1]]
        set high [$block findNet [lindex $entry 2]]
        set copy_true [spare_gate inverter $point [list A $copy_n] eco_wt_bank${bank}_mode]
        set term [spare_gate ao22 $point [list A1 $low A2 $high B1 $copy_true B2 $copy_true] eco_wt_bank${bank}_empty]
        set cell [$block findInst [lindex $entry 3]]
        rewire [$cell findITerm [lindex $entry 4]] $term
        rewire [$cell findITerm [lindex $entry 5]] $term
    }
}

# Way to the banks: four buffers beside the register, each feeding two banks' relays
foreach pair {{0 1} {2 3} {4 5} {6 7}} {
    set trunk [spare_gate buffer $here [list A $control] eco_wt_mode_[join $pair _]]
    foreach bank $pair {
        rewire [[dict get $relays $bank] findITerm D] $trunk
    }
}

# The flops take the names of the registers that they hold in the patched RTL's
# synthesis, so that equivalence pairs them by name
set renamed [dict create]
proc rename_flop {inst key} {
    global register_names renamed
    # the database keeps the brackets of a flattened name escaped, as the netlist reader
    # left them in every other register's name
    set name [string map {[ \\[ ] \\]} [dict get $register_names $key]]
    dict set renamed [$inst getName] $name
    if {![$inst rename $name]} {
        error "eco: could not rename [$inst getName] to $name"
    }
}
rename_flop $control_flop control
foreach bank {0 1 2 3 4 5 6 7} {
    rename_flop [dict get $relays $bank] bank${bank}_relay
    rename_flop [dict get $copies $bank] bank${bank}_copy
}

# Spares used and left
set log [open $reports/eco_spares.txt w]
puts $log "kind\tspare\tcluster\tnet\tdistance_um\tinstance"
foreach entry $used {
    set spare [lindex $entry 1]
    set final [expr {[dict exists $renamed $spare] ? [dict get $renamed $spare] : $spare}]
    puts $log [join [concat $entry [list $final]] \t]
}
close $log
set left [dict create]
dict for {kind cells} $free {
    foreach inst $cells {
        dict incr left "[cluster_of $inst] $kind"
    }
}
set log [open $reports/eco_spares_left.txt w]
dict for {key count} $left {
    puts $log "$key $count"
}
close $log
puts "eco: [llength $used] spare cells used"

# Route the touched nets again, and only them. Tie nets that lost loads are among them,
# so that no wire is left hanging.
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental
set log [open $reports/eco_nets.txt w]
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    puts $log $name
}
close $log
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental
detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter 64 -droute_time_limit 1800 -verbose 1

set violations 0
if {[file exists $reports/eco_drc.rpt]} {
    set drc [open $reports/eco_drc.rpt]
    set violations [regexp -all {violation type} [read $drc]]
    close $drc
}
write_db $eco_dir/eco.odb
write_def $eco_dir/eco.def
puts "eco: router violations $violations"
