# Libraries, the previous stage's database and the functional constraints
source [file dirname [info script]]/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib $slow_libs {
    read_liberty $lib
}

if {[info exists previous_stage]} {
    read_db $::env(FLOW_DIR)/$previous_stage.odb
} else {
    read_verilog $::env(NETLIST)
    link_design roseburg_swc
}

read_sdc $::env(FUNC_SDC)
source $platform/setRC.tcl
set_dont_use $dont_use
set_thread_count $::env(THREADS)
