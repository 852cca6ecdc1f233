# Pins by side
set previous_stage floorplan
source [file dirname [info script]]/open.tcl

# The reset gates the ready and valid outputs without a register, so rst_n and the
# back-end and flush ones stand together at the southwest corner.
place_pin -pin_name rst_n -layer $pin_hor_layer -pin_size {0.192 0.024} -location {0.096 3.036}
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
# centre of the shape. The router treats the notch as a wide obstruction, which a pin
# may neither touch nor come within 72 nm of, so each pin ends two tracks (96 nm) inside
# the edge. Pin centres lie on tracks.
set pin_length 0.192
set notch_inset [expr {$pin_length / 2 + 0.096}]
set slot_pitch 0.384
set x [expr {$arm_width + 2.028}]
foreach port [get_ports release_slot*] {
    place_pin -pin_name [get_name $port] -layer $pin_ver_layer -pin_size [list 0.024 $pin_length] \
        -location [list $x [expr {$arm_bottom - $notch_inset}]]
    set x [expr {$x + $slot_pitch}]
}
# first M4 track (platform tracks: 12 nm offset, 48 nm pitch) at least 1 um above the corner
set y [expr {0.012 + ceil(($arm_bottom + 1.0 - 0.012) / 0.048) * 0.048}]
foreach port [get_ports {release_valid release_ready}] {
    place_pin -pin_name [get_name $port] -layer $pin_hor_layer -pin_size [list $pin_length 0.024] \
        -location [list [expr {$arm_width - $notch_inset}] $y]
    set y [expr {$y + $slot_pitch}]
}

place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer -min_distance 2 -min_distance_in_tracks

write_db $::env(FLOW_DIR)/pins.odb
