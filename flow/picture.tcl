# Scene of the final layout for flow/picture.py: outline, macros, signal pins and cells
source [file dirname [info script]]/settings.tcl
set_thread_count $::env(THREADS)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
set def_file $::env(FLOW_DIR)/final.def
read_def $def_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scene [open $::env(PICTURE_SCENE) w]

# The database keeps the die as its bounding box, so the L comes from the DEF's own line
set corners {}
set def [open $def_file]
while {[gets $def line] >= 0} {
    if {[regexp {^\s*DIEAREA\s+(.*);} $line -> corners]} {
        break
    }
}
close $def
set outline {}
foreach {x y} [regexp -all -inline {\-?\d+} $corners] {
    lappend outline [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
}
if {[llength $outline] < 8} {
    error "picture: no polygon on the DIEAREA line of $def_file"
}
puts $scene "outline $outline"

# Macros by their masters, cells by centre and area. Fillers and taps are left out.
set macro_count 0
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master isBlock]} {
        puts $scene [format "macro %s %.3f %.3f %.3f %.3f" [$inst getName] \
            [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
            [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
        incr macro_count
    } elseif {[$master isCore] && [$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
        set x [expr {0.5 * ([$box xMin] + [$box xMax]) / $dbu}]
        set y [expr {0.5 * ([$box yMin] + [$box yMax]) / $dbu}]
        set area [expr {double([$box getDX]) * [$box getDY] / ($dbu * $dbu)}]
        puts $scene [format "cell %.3f %.3f %.4f" $x $y $area]
        incr cell_count
    }
}

# Signal pins by their centres
set pin_count 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set box [$bterm getBBox]
    puts $scene [format "pin %s %.3f %.3f" [$bterm getName] \
        [expr {0.5 * ([$box xMin] + [$box xMax]) / $dbu}] \
        [expr {0.5 * ([$box yMin] + [$box yMax]) / $dbu}]]
    incr pin_count
}
# Cells to mark, such as the spares that an ECO used: PICTURE_MARKS names a file with
# one instance name a line
set mark_count 0
if {[info exists ::env(PICTURE_MARKS)] && $::env(PICTURE_MARKS) ne ""} {
    set marks [open $::env(PICTURE_MARKS)]
    foreach name [split [read $marks] \n] {
        if {$name eq ""} continue
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "picture: no instance $name to mark"
        }
        set box [$inst getBBox]
        puts $scene [format "mark %.3f %.3f" [expr {0.5 * ([$box xMin] + [$box xMax]) / $dbu}] \
            [expr {0.5 * ([$box yMin] + [$box yMax]) / $dbu}]]
        incr mark_count
    }
    close $marks
}
close $scene
puts "picture: $macro_count macros, $cell_count cells, $pin_count signal pins, $mark_count marked cells"
