# Read-back of the hand-off netlist, SPEF and SDC at one corner, in a fresh timer
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/handoff_paths.tcl
set corner $::env(CORNER)
set handoff $::env(HANDOFF_DIR)
set sdc $handoff/roseburg_swc_func.sdc

if {$corner eq "SS"} {
    set libs $slow_libs
} else {
    set libs [concat $fast_libs $macro_libs]
}
foreach lib $libs {
    read_liberty $lib
}
read_verilog $handoff/roseburg_swc.v
link_design roseburg_swc
read_sdc $sdc
read_spef $handoff/roseburg_swc_$corner.spef

set out [open $::env(READBACK_DIR)/netlist_$corner.tsv w]
report_port_paths $out netlist

# Early and late clock arrival at the budgets' reference pins, which the model read-back
# takes into its budgets
set file [open $sdc]
set text [read $file]
close $file
foreach clock {clk reg_clk} {
    set pattern [format {-clock \[get_clocks \{%s\}\] [^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} $clock]
    if {![regexp -- $pattern $text -> name]} {
        error "no reference pin for $clock in the hand-off SDC"
    }
    set pin [get_pins $name]
    puts $out [join [list arrival netlist $clock $name [format %.2f [get_property $pin arrival_min_rise]] \
        [format %.2f [get_property $pin arrival_max_rise]]] \t]
}
close $out
