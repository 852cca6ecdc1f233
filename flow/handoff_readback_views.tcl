# Read-back of the hand-off database in a fresh session
read_db $::env(HANDOFF_DIR)/roseburg_swc.odb
set block [ord::get_db_block]
set out [open $::env(READBACK_DIR)/database.tsv w]
puts $out [join [list database [$block getName] [llength [$block getInsts]] [llength [$block getBTerms]] \
    [llength [$block getNets]]] \t]
close $out
