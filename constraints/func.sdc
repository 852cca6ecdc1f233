# Roseburg-SWC functional mode, in ps and fF

# Core clock
create_clock -name clk -period 900 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Register clock
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 27 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Functional mode: scan shift off and the reset synchronizers in use
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Derates
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The SRAMs have a typical view only, so they take 10% either way instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival reg_clk]

# Host port
set_input_delay {*}$core -max 360 [get_ports {host_req_valid host_req_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {host_req_valid host_req_data[*]}]
set_output_delay {*}$core -max 360 [get_ports {host_req_ready host_rsp_valid host_rsp_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {host_req_ready host_rsp_valid host_rsp_data[*]}]

# Back-end port
set_input_delay {*}$core -max 450 [get_ports {be_req_valid be_req_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {be_req_valid be_req_data[*]}]
set_output_delay {*}$core -max 450 [get_ports {be_req_ready be_rsp_valid be_rsp_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {be_req_ready be_rsp_valid be_rsp_data[*]}]

# Flush port
set_input_delay {*}$core -max 450 [get_ports flush_ready]
set_input_delay {*}$core -min 0 [get_ports flush_ready]
set_output_delay {*}$core -max 450 [get_ports {flush_valid flush_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {flush_valid flush_data[*]}]

# Release port
set_input_delay {*}$core -max 320 [get_ports release_ready]
set_input_delay {*}$core -min 0 [get_ports release_ready]
set_output_delay {*}$core -max 320 [get_ports {release_valid release_slot[*]}]
set_output_delay {*}$core -min 0 [get_ports {release_valid release_slot[*]}]

# Register port
set_input_delay {*}$register -max 4500 [get_ports {csr_req csr_we csr_addr[*] csr_wdata[*]}]
set_input_delay {*}$register -min 0 [get_ports {csr_req csr_we csr_addr[*] csr_wdata[*]}]
set_output_delay {*}$register -max 4500 [get_ports {csr_ack csr_rdata[*]}]
set_output_delay {*}$register -min 0 [get_ports {csr_ack csr_rdata[*]}]

# Resets. Both are asynchronous: each may be asserted at any time, gates the ready and
# valid outputs at once and is released through its own synchronizer. Their paths are
# therefore bounded from the pin, with no clock edge and no hold check. The input delay
# is 0 on the bare clock, because a reference pin would put the tree's latency into
# every bound.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock reg_clk 0 [get_ports reg_rst_n]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# A bound to an output also counts that output's own budget, so each one below is the
# budget plus 300 ps inside the block.
set_max_delay 750 -ignore_clock_latency -from [get_ports rst_n] -to [get_ports {be_req_ready be_rsp_valid flush_valid}]
set_max_delay 660 -ignore_clock_latency -from [get_ports rst_n] -to [get_ports {host_req_ready host_rsp_valid}]
set_max_delay 620 -ignore_clock_latency -from [get_ports rst_n] -to [get_ports release_valid]
set_max_delay 4800 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}] -to [get_ports csr_ack]

# Every other path of a reset (the synchronizer's set pins, and the registers, clock gates
# and SRAMs reached through the gating or through the synchronizer's set) gets one period
# of its own clock, so the second edge after an assertion finds the whole domain in reset.
set_max_delay 900 -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports reg_rst_n]

# Scan ports, at 40% of the clock of their chain: chains 0 to 14 on clk, 15 on reg_clk
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in scan_in\[$chain\]
    lappend core_scan_out scan_out\[$chain\]
}
set_input_delay {*}$core -max 360 [get_ports [list scan_en test_mode {*}$core_scan_in]]
set_input_delay {*}$core -min 0 [get_ports [list scan_en test_mode {*}$core_scan_in]]
set_input_delay {*}$register -max 4000 -add_delay [get_ports {scan_en test_mode}]
set_input_delay {*}$register -min 0 -add_delay [get_ports {scan_en test_mode}]
set_input_delay {*}$register -max 4000 [get_ports {scan_in[15]}]
set_input_delay {*}$register -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$core -max 360 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_output_delay {*}$register -max 4000 [get_ports {scan_out[15]}]
set_output_delay {*}$register -min 0 [get_ports {scan_out[15]}]

# Register crossing. Address, data and write enable are held stable while the request
# and acknowledge pass their two-flop synchronizers, so both directions need only a bound
# of one core period on the wire and logic, and no hold check.
set_max_delay 900 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 900 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
