# Libraries, the previous stage's database and the functional constraints
source [file dirname [info script]]/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib $slow_libs {
    read_liberty $lib
}
if {[info exists both_modes]} {
    foreach lib $fast_libs {
        read_liberty $lib
    }
}

if {[info exists previous_stage]} {
    read_db $::env(FLOW_DIR)/$previous_stage.odb
} else {
    read_verilog $::env(NETLIST)
    link_design roseburg_swc
}

# Both modes at the slow and the fast corner from the clock tree on, else the functional
# mode at the slow corner. Stages read the constraints again once the tree stands.
proc read_constraints {} {
    global both_modes slow_libs fast_libs macro_libs
    if {![info exists both_modes]} {
        read_sdc $::env(FUNC_SDC)
        return
    }
    read_sdc -mode func $::env(FUNC_SDC)
    read_sdc -mode shift $::env(SHIFT_SDC)
    if {[llength [sta::scenes]] < 4} {
        foreach mode {func shift} {
            define_scene ${mode}_slow -mode $mode -liberty $slow_libs
            define_scene ${mode}_fast -mode $mode -liberty [concat $fast_libs $macro_libs]
        }
    }
    set_mode func
}

# scan_en and test_mode are constants in both modes, so the timer gives the nets of their
# buffer trees no slew and repair would pass them by, while sign-off holds every net to
# the limits. This runs a script with their case analysis lifted.
proc without_test_constants {script} {
    foreach mode {func shift} {
        set_mode $mode
        unset_case_analysis [get_ports {scan_en test_mode}]
    }
    set_mode func
    uplevel 1 $script
    read_constraints
}

# Worst slack of a scene in ps, max for setup or min for hold
proc scene_slack {scene side} {
    set worst 1e30
    foreach path_end [find_timing_paths -scene $scene -path_delay $side -group_path_count 1] {
        set worst [expr {min($worst, [sta::time_sta_ui [$path_end slack]])}]
    }
    return $worst
}

read_constraints
source $platform/setRC.tcl
set_dont_use $dont_use
set_thread_count $::env(THREADS)
