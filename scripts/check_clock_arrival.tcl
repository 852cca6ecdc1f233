# Clock arrival at the port registers and at each bank's SRAMs, slow corner, propagated clocks
source [file dirname [info script]]/../flow/settings.tcl

set failures 0
proc fail {text} {
    global failures
    puts "clock_arrival: FAIL $text"
    incr failures
}

set layout $::env(CLOCK_DEF)
if {![file exists $layout]} {
    puts "clock_arrival: FAIL no layout at $layout"
    exit 1
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib $slow_libs {
    read_liberty $lib
}
read_def $layout
set block [ord::get_db_block]

# A placed layout without a tree still has the clk port on every register
set clock_net [[$block findBTerm clk] getNet]
set direct_sinks [llength [$clock_net getITerms]]
if {$direct_sinks > 64} {
    puts "clock_arrival: FAIL $layout has no clock tree, the clk port drives $direct_sinks pins directly"
    exit 1
}

set ::clock_tree_built 1
foreach sdc $::env(CLOCK_SDC) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]

if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    read_spef $::env(CLOCK_SPEF)
    set parasitics "extracted, $::env(CLOCK_SPEF)"
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
puts "clock_arrival: $layout, slow corner, parasitics $parasitics"

proc arrival {pin} {
    set value [get_property $pin arrival_max_rise]
    if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
        return ""
    }
    return $value
}
proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Registers on port paths, found by walking the logic from each port to the first flops
proc port_registers {patterns forward} {
    set block [ord::get_db_block]
    set nets {}
    foreach bterm [$block getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]] && [$bterm getNet] ne "NULL"} {
                lappend nets [$bterm getNet]
            }
        }
    }
    set seen [dict create]
    set found [dict create]
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {$forward == [$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [string match ICG* [$master getName]]} continue
            if {[$master isSequential]} {
                dict set found [$inst getName] 1
                continue
            }
            foreach other [$inst getITerms] {
                if {$forward != [$other isOutputSignal] || [$other getNet] eq "NULL"} continue
                if {[[$other getNet] getSigType] in {POWER GROUND}} continue
                lappend nets [$other getNet]
            }
        }
    }
    dict keys $found
}

# The register port runs on reg_clk and every other port on clk
set port_groups {
    clk {{host_req_valid host_req_data* be_req_valid be_req_data* flush_ready release_ready}
         {host_req_ready host_rsp_* be_req_ready be_rsp_* flush_valid flush_data* release_valid release_slot*}}
    reg_clk {{csr_req csr_we csr_addr* csr_wdata*} {csr_ack csr_rdata*}}
}
set port_clocks 0
dict for {clock ports} $port_groups {
    lassign $ports inputs outputs
    set names [lsort -unique [concat [port_registers $inputs 1] [port_registers $outputs 0]]]
    if {[llength $names] == 0} continue
    incr port_clocks
    set values {}
    foreach name $names {
        foreach pin [get_pins -quiet -of_objects [get_cells $name] -filter "is_clock"] {
            set value [arrival $pin]
            if {$value eq ""} {
                fail "no clock arrives at port register pin [get_full_name $pin]"
            } else {
                lappend values $value
            }
        }
    }
    if {[llength $values] == 0} continue
    set average [mean $values]
    set skew [tcl::mathfunc::max {*}[lmap value $values { expr {abs($value - $average)} }]]
    puts [format "clock_arrival: %s port registers %d, insertion mean %.1f ps, min %.1f, max %.1f, skew against the mean %.1f ps" \
        $clock [llength $values] $average [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $skew]
}
if {$port_clocks == 0} {
    fail "found no registers on port paths"
}

# Each bank's SRAM clock pins lead its registers by the early branch
set lead_min 50.0
set lead_max 100.0
set srams [dict create]
set registers [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^g_bank\\?\[([0-9]+)\\?\]\.} $name -> bank]} continue
    set master [$inst getMaster]
    if {[$master isBlock]} {
        foreach pin [get_pins -quiet -of_objects [get_cells $name] -filter "is_clock"] {
            dict lappend srams $bank $pin
        }
    } elseif {[$master isSequential]} {
        foreach pin [get_pins -quiet -of_objects [get_cells $name] -filter "is_clock"] {
            set value [arrival $pin]
            if {$value ne ""} { dict lappend registers $bank $value }
        }
    }
}
if {[dict size $srams] == 0} {
    fail "found no bank SRAMs"
}
foreach bank [lsort -integer [dict keys $srams]] {
    if {![dict exists $registers $bank]} {
        fail "bank $bank: no clocked registers"
        continue
    }
    set register_mean [mean [dict get $registers $bank]]
    set leads {}
    foreach pin [dict get $srams $bank] {
        set value [arrival $pin]
        if {$value eq ""} {
            fail "bank $bank: no clock arrives at [get_full_name $pin]"
            continue
        }
        set lead [expr {$register_mean - $value}]
        lappend leads $lead
        if {$lead < $lead_min || $lead > $lead_max} {
            fail [format "bank %s: %s leads the bank's registers by %.1f ps, outside %.0f to %.0f ps" \
                $bank [get_full_name $pin] $lead $lead_min $lead_max]
        }
    }
    if {[llength $leads]} {
        puts [format "clock_arrival: bank %s, registers %d at mean %.1f ps, SRAM pins %d ahead by %.1f to %.1f ps" \
            $bank [llength [dict get $registers $bank]] $register_mean [llength $leads] \
            [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
    }
}

if {$failures} {
    puts "clock_arrival: $failures failures"
    exit 1
}
puts "clock_arrival: passed"
exit 0
