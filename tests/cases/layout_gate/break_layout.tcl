# Bad input of the connectivity report: one signal net loses its wire, one
# supply pin loses its net and one macro is turned
source flow/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_db $::env(SOURCE_DIR)/final.odb
set block [ord::get_db_block]

foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL" && [llength [$net getITerms]] > 1} {
        odb::dbWire_destroy [$net getWire]
        break
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R180
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] eq "POWER"} {
                $iterm disconnect
                break
            }
        }
        break
    }
}
write_db $::env(FLOW_DIR)/final.odb
