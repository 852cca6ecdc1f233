# Scan flop swap: every DFFHQN becomes the SDFH of the same size and threshold
set previous_stage grid
source [file dirname [info script]]/open.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

# The reset synchronizers use DFFASRHQN and are left as they are. SI stays open until the
# chains are stitched after global placement.
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([LR])$} [[$inst getMaster] getName] -> size vt]} continue
    set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets [dict create]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }
    set location [$inst getLocation]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    $scan_flop setLocation {*}$location
    $scan_flop setPlacementStatus $status
    incr swapped
}
puts "scan_swap: $swapped flops swapped for scan flops"
global_connect

write_db $::env(FLOW_DIR)/scan_swap.odb
