# The worst setup path into one endpoint at the functional slow corner, on a final database
# and its extracted wires as the flow's own timer sees them. Used to compare two layouts'
# paths into the same register (TRACE_ENDPOINT, a pin name; FLOW_DIR picks the layout).
set previous_stage final
set both_modes 1
set ::clock_tree_built 1
source [file dirname [info script]]/open.tcl
read_constraints
read_spef -corner func_slow $::env(FLOW_DIR)/eco.spef
set pins [get_pins -quiet $::env(TRACE_ENDPOINT)]
if {[llength $pins] != 1} {
    puts "trace_path: no single pin named $::env(TRACE_ENDPOINT)"
    exit 1
}
report_checks -scene func_slow -path_delay max -to $pins -fields {slew cap fanout} -digits 1
