# Read-back of the hand-off abstract and timing model at one corner, as a macro in a wrapper
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/handoff_paths.tcl
set corner $::env(CORNER)
set handoff $::env(HANDOFF_DIR)
set readback $::env(READBACK_DIR)

read_lef $tech_lef
read_lef $handoff/roseburg_swc.lef
read_liberty $handoff/roseburg_swc_$corner.lib

# The inputs' driving cell
if {$corner eq "SS"} {
    set libs $slow_libs
} else {
    set libs $fast_libs
}
read_liberty [lsearch -inline $libs *INVBUF_LVT*]

# Wrapper with one instance of the block, its ports named and sized as the abstract's pins
set master [[ord::get_db] findMaster roseburg_swc]
if {$master eq "NULL"} {
    error "the abstract LEF has no macro roseburg_swc"
}
set buses {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set name [$mterm getName]
    set index ""
    regexp {^(.*)\[(\d+)\]$} $name -> name index
    dict lappend buses $name $index
    dict set directions $name [string tolower [$mterm getIoType]]
}
set declarations {}
set connections {}
dict for {name indices} $buses {
    set range ""
    if {[lindex $indices 0] ne ""} {
        set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
    }
    lappend declarations "  [dict get $directions $name] $range$name;"
    lappend connections "    .$name\($name\)"
}
set wrapper [open $readback/wrapper.v w]
puts $wrapper "module roseburg_swc_wrapper ([join [dict keys $buses] {, }]);"
puts $wrapper [join $declarations \n]
puts $wrapper "  roseburg_swc u_block (\n[join $connections ,\n]\n  );"
puts $wrapper "endmodule"
close $wrapper
read_verilog $readback/wrapper.v
link_design roseburg_swc_wrapper

# Every pin of the abstract must have its port in the model, and the other way round
set missing {}
foreach pin [get_pins u_block/*] {
    if {[$pin liberty_port] eq "NULL"} { lappend missing [get_full_name $pin] }
}
set lib_bits 0
foreach port [get_lib_pins roseburg_swc_$corner/roseburg_swc/*] {
    if {![$port is_bus]} { incr lib_bits }
}
set pins [llength [get_pins u_block/*]]
puts "readback: abstract $pins signal pins, model $lib_bits ports, [llength $missing] pins without a port"
if {[llength $missing] || $lib_bits != $pins} {
    error "the abstract and the model disagree: [lrange $missing 0 9]"
}

# Budgets of the hand-off SDC count from a register's clock pin inside the block, which
# the model hides. Each delay takes the arrival at that pin, as the netlist read-back
# measured it, into its value instead: the late one for -max, the early one for -min,
# as the timer uses them.
set arrivals {}
set figures [open $readback/netlist_$corner.tsv]
foreach line [split [read $figures] \n] {
    lassign [split $line \t] kind label clock pin early late
    if {$kind eq "arrival" && $label eq "netlist"} { dict set arrivals $clock [list $early $late] }
}
close $figures

proc boundary_sdc {source target arrivals} {
    set in [open $source]
    set text [string map [list "\\\n" " "] [read $in]]
    close $in
    set out [open $target w]
    set dropped 0
    foreach line [split $text \n] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#" || [string match current_design* $line]} continue
        if {[regexp {^(set_(?:input|output)_delay) (\S+) -clock \[get_clocks \{(\S+)\}\] (.*) -reference_pin \[get_pins \{[^\}]+\}\] (.*)$} \
                 $line -> command value clock before after]} {
            lassign [dict get $arrivals $clock] early late
            set arrival [expr {[string match *-max* "$before $after"] ? $late : $early}]
            set value [expr {$command eq "set_input_delay" ? $value + $arrival : $value - $arrival}]
            puts $out "$command [format %.2f $value] -clock \[get_clocks \{$clock\}\] $before $after"
        } elseif {[regexp {get_pins|get_cells|get_lib_cells|get_nets} $line]} {
            incr dropped
        } else {
            puts $out $line
        }
    }
    close $out
    return $dropped
}

set sdc $readback/boundary_$corner.sdc
set dropped [boundary_sdc $handoff/roseburg_swc_func.sdc $sdc $arrivals]
puts "readback: $sdc, $dropped lines on inner objects left out"
read_sdc $sdc

set out [open $readback/model_$corner.tsv w]
report_port_paths $out model
close $out
