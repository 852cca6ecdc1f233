# Pictures of the final layout for the documents: macros, cells and the clock nets
source [file dirname [info script]]/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(FLOW_DIR)/final.def

# Signal and supply wiring would hide everything else at this size
set hidden {}
foreach control {Nets/Signal Nets/Power Nets/Ground {Instances/Physical/Fill cell}} {
    lappend hidden -display_option [list $control false]
}
save_image -width 640 {*}$hidden runs/layout.png
save_image -width 320 {*}$hidden runs/layout_small.png
