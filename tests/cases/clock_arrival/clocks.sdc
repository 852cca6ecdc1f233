# Clock of the small bank case, in ps
create_clock -name clk -period 900 [get_ports clk]
set_case_analysis 0 [get_ports scan_en]
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
set_input_delay -clock clk 100 [get_ports host_req_valid]
set_output_delay -clock clk 100 [get_ports host_rsp_valid]
