# Parasitics of a routed stage's DEF for the stages that time it
#
# This step runs in OpenROAD, whose extraction with the cut resistances gives sign-off's
# SPEF. The layout tool's own extraction leaves the cut resistances out, and on release
# 1.0 it read the worst setup path 19.6 ps faster than sign-off did.
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/extract.tcl
set_thread_count $::env(THREADS)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
set stage $::env(EXTRACT_STAGE)
read_def $::env(FLOW_DIR)/$stage.def
extract_routed $::env(FLOW_DIR)/$stage.spef.partial
file rename -force $::env(FLOW_DIR)/$stage.spef.partial $::env(FLOW_DIR)/$stage.spef
puts "extract: $stage.spef"
