# Pins by side
set previous_stage floorplan
source [file dirname [info script]]/open.tcl

# The reset gates the ready and valid outputs without a register, and its budget with
# theirs leaves about 60 ps for the back-end and flush ones. Those pins and rst_n stand
# together at the southwest corner.
place_pin -pin_name rst_n -layer $pin_hor_layer -pin_size {0.192 0.024} -location {0.096 3.012}
set x 2.028
foreach port {be_req_ready be_rsp_valid flush_valid} {
    place_pin -pin_name $port -layer $pin_ver_layer -pin_size {0.024 0.192} -location [list $x 0.096]
    set x [expr {$x + 0.384}]
}

# Host, register, clock, reset and scan pins on the west edge, at the hub strip
set west_ports [get_ports {clk rst_n reg_clk reg_rst_n host_* csr_* scan_* test_mode}]
set_io_pin_constraint -pin_names $west_ports -region left:2-$west_pins_top

# Back-end and flush pins on the south edge
set south_ports [get_ports {be_* flush_*}]
set_io_pin_constraint -pin_names $south_ports -region bottom:4-[expr {$die_width - 4}]

# Release pins on the notch's two inner edges, next to the inner corner: the slot bits on
# the south arm's top edge, the handshake on the west arm's east edge. place_pin takes the
# centre of the shape, so each pin is set half its length inside the edge.
set pin_length 0.192
set slot_pitch 0.384
set x [expr {$arm_width + 2.028}]
foreach port [get_ports release_slot*] {
    place_pin -pin_name [get_name $port] -layer $pin_ver_layer -pin_size [list 0.024 $pin_length] \
        -location [list $x [expr {$arm_bottom - $pin_length / 2}]]
    set x [expr {$x + $slot_pitch}]
}
set y [expr {$arm_bottom + 1.02}]
foreach port [get_ports {release_valid release_ready}] {
    place_pin -pin_name [get_name $port] -layer $pin_hor_layer -pin_size [list $pin_length 0.024] \
        -location [list [expr {$arm_width - $pin_length / 2}] $y]
    set y [expr {$y + $slot_pitch}]
}

place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer -min_distance 2 -min_distance_in_tracks

write_db $::env(FLOW_DIR)/pins.odb
