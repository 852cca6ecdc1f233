# Worst setup and hold through the pins that the write-through ECO joins, on one layout
# and its extraction: release 1.1's before the ECO, or the ECO'd one after it
set previous_stage $::env(JOINED_STAGE)
set both_modes 1
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/open.tcl
foreach scene {func_slow func_fast shift_slow shift_fast} {
    read_spef -corner $scene $::env(JOINED_SPEF)
}
read_constraints

# The pins where the change meets release 1.1's logic: each bank's way-choice input and
# the read-data register's bits 0 and 1. They are found from the joins on the database
# before the ECO and written out, and the run after the ECO reads them back.
set pins {}
if {[info exists ::env(JOINED_PINS_IN)]} {
    set list [open $::env(JOINED_PINS_IN)]
    foreach line [split [read $list] \n] {
        if {[llength $line] == 2} {
            lappend pins {*}$line
        }
    }
    close $list
} else {
    source $::env(JOINED_JOINS)
    set block [ord::get_db_block]
    foreach bank {0 1 2 3 4 5 6 7} {
        set entry [dict get $joins bank${bank}_mask_empty]
        if {[lindex $entry 0] eq "single"} {
            set net [$block findNet [lindex $entry 2]]
            set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
            if {[llength $loads] != 1} {
                error "joined_paths: [lindex $entry 2] has [llength $loads] loads, one was expected"
            }
            set inst [[lindex $loads 0] getInst]
            lappend pins joined_bank${bank} "[$inst getName]/[[[lindex $loads 0] getMTerm] getName]"
        } else {
            lappend pins joined_bank${bank} "[lindex $entry 3]/[lindex $entry 4]"
        }
    }
    lappend pins joined_rdata_0 {u_csr.core_rdata_q[0]$_DFFE_PP_/D} joined_rdata_1 {u_csr.core_rdata_q[1]$_DFFE_PP_/D}
    set list [open $::env(JOINED_PINS_OUT) w]
    foreach {label name} $pins {
        puts $list [list $label $name]
    }
    close $list
}

# After the ECO, the data inputs of the spare flops that it used
if {[info exists ::env(JOINED_SPARES)]} {
    set spares [open $::env(JOINED_SPARES)]
    gets $spares
    while {[gets $spares line] >= 0} {
        lassign [split $line \t] kind spare cluster net distance instance
        if {$kind eq "flop"} {
            # the timer takes the name without the escapes that the database keeps
            lappend pins new_flop_$spare "[string map {\\ {}} $instance]/D"
        }
    }
    close $spares
}

set out [open $::env(JOINED_REPORT) w]
puts $out "label\tpin\tsetup_func_slow_ps\thold_func_fast_ps\thold_func_slow_ps"
foreach {label name} $pins {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        error "joined_paths: no pin $name"
    }
    set row [list $label $name]
    foreach {scene side} {func_slow max func_fast min func_slow min} {
        set worst ""
        foreach path_end [find_timing_paths -scene $scene -path_delay $side -through $pin -group_path_count 1] {
            set worst [format %.1f [sta::time_sta_ui [$path_end slack]]]
        }
        if {$worst eq ""} {
            error "joined_paths: no $side path through $name at $scene"
        }
        lappend row $worst
    }
    puts $out [join $row \t]
}
close $out

# After the ECO every pin above is driven by the new logic or is a new flop's input, so
# the worst paths through any of them, in full, are the worst through the change
if {[info exists ::env(JOINED_SPARES)]} {
    set new_pins [lmap {label name} $pins { get_pins $name }]
    report_checks -scene func_slow -path_delay max -through $new_pins -fields {slew cap} -digits 1 \
        > $::env(JOINED_REPORT).setup_path.txt
    report_checks -scene func_fast -path_delay min -through $new_pins -digits 1 \
        > $::env(JOINED_REPORT).hold_path.txt
}
