# Floorplan: the L outline, bank tiles and taps
source [file dirname [info script]]/open.tcl

# L outline, the notch left to the buffer manager
set die [list 0 0  $die_width 0  $die_width $arm_bottom  $arm_width $arm_bottom  $arm_width $die_height  0 $die_height]
set m $core_margin
set core [list $m $m  [expr {$die_width - $m}] $m  [expr {$die_width - $m}] [expr {$arm_bottom - $m}] \
    [expr {$arm_width - $m}] [expr {$arm_bottom - $m}]  [expr {$arm_width - $m}] [expr {$die_height - $m}]  $m [expr {$die_height - $m}]]
initialize_floorplan -die_area $die -core_area $core -site $site
source $platform/openRoad/make_tracks.tcl
align_tracks

# Bank macros, grouped by the bank number in their instance names
set block [ord::get_db_block]
set banks [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni [list $tag_master $state_master]} continue
    if {![regexp {bank[^0-9]*([0-9]+)} [$inst getName] -> bank]} {
        error "floorplan: macro [$inst getName] names no bank"
    }
    dict lappend banks $bank [list $master [$inst getName]]
}
if {[dict size $banks] != 8} {
    error "floorplan: found [dict size $banks] banks of macros, expected 8"
}

# In a tile the two tag macros face each other across the logic channel, the first one
# mirrored, and the state macro stands at the far end of the channel.
set tag_width 16.72
set tag_height 84.0
set state_width 8.36
set state_height 42.0
foreach bank [lsort -integer [dict keys $banks]] slot $tile_slots {
    lassign $slot x0 y0
    set y [expr {$y0 + $macro_lift}]
    set tags [lsort -index 1 [lmap m [dict get $banks $bank] { if {[lindex $m 0] ne $tag_master} continue; set m }]]
    set states [lmap m [dict get $banks $bank] { if {[lindex $m 0] ne $state_master} continue; set m }]
    if {[llength $tags] != 2 || [llength $states] != 1} {
        error "floorplan: bank $bank has [llength $tags] tag and [llength $states] state macros"
    }
    place_macro -macro_name [lindex $tags 0 1] -location [list [expr {$x0 + $macro_gap}] $y] -orientation MY
    place_macro -macro_name [lindex $tags 1 1] -location [list [expr {$x0 + $tile_width - $macro_gap - $tag_width}] $y] -orientation R0
    place_macro -macro_name [lindex $states 0 1] \
        -location [list [expr {$x0 + ($tile_width - $state_width) / 2}] [expr {$y + $tag_height - $state_height}]] -orientation R0
}

# Rows around the macros and taps. Row pieces beside the state macro are too narrow
# for a tap, so they are dropped rather than left untapped.
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 14

# Utilization over the L, macros included
set l_area [expr {$die_width * $die_height - ($die_width - $arm_width) * ($die_height - $arm_bottom)}]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "floorplan: L area %.0f um2, cells and macros %.0f um2, utilization %.1f%%" \
    $l_area $cell_area [expr {100.0 * $cell_area / $l_area}]]

write_db $::env(FLOW_DIR)/floorplan.odb
