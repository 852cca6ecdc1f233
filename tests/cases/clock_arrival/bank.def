VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN roseburg_swc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 120000 ) ;
COMPONENTS 16 ;
    - g_bank\[0\].u_bank.u_ways_high.u_macro fakeram_256x128 + FIXED ( 1200 10000 ) FN ;
    - g_bank\[0\].u_bank.u_ways_low.u_macro fakeram_256x128 + FIXED ( 42080 10000 ) N ;
    - g_bank\[0\].u_bank.u_state.u_macro fakeram7_256x32 + FIXED ( 25820 50000 ) N ;
    - clock_root BUFx12f_ASAP7_75t_L + PLACED ( 30000 90000 ) N ;
    - clock_sram BUFx12f_ASAP7_75t_L + PLACED ( 30000 92000 ) N ;
    - clock_register_0 BUFx4f_ASAP7_75t_L + PLACED ( 26000 95000 ) N ;
    - clock_register_1 BUFx4f_ASAP7_75t_L + PLACED ( 27000 95000 ) N ;
    - clock_register_2 BUFx4f_ASAP7_75t_L + PLACED ( 28000 95000 ) N ;
    - clock_register_3 BUFx4f_ASAP7_75t_L + PLACED ( 29000 95000 ) N ;
    - clock_register_4 BUFx4f_ASAP7_75t_L + PLACED ( 30000 95000 ) N ;
    - clock_register_5 BUFx4f_ASAP7_75t_L + PLACED ( 31000 95000 ) N ;
    - clock_register_6 BUFx4f_ASAP7_75t_L + PLACED ( 32000 95000 ) N ;
    - clock_register_7 BUFx4f_ASAP7_75t_L + PLACED ( 33000 95000 ) N ;
    - g_bank\[0\].u_bank.lookup_valid_q$_SDFF_PN0_ SDFHx1_ASAP7_75t_L + PLACED ( 32000 98240 ) N ;
    - g_bank\[0\].u_bank.ready_q$_SDFF_PN0_ SDFHx1_ASAP7_75t_L + PLACED ( 34000 98240 ) N ;
    - u_host_port.rsp_valid_q$_SDFF_PN0_ SDFHx1_ASAP7_75t_L + PLACED ( 28000 98240 ) N ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 100000 ) N ;
    - host_req_valid + NET host_req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 102000 ) N ;
    - host_rsp_valid + NET host_rsp_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 103000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 104000 ) N ;
    - scan_in\[0\] + NET scan_in\[0\] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 105000 ) N ;
END PINS
NETS 15 ;
    - clk ( PIN clk ) ( clock_root A ) + USE SIGNAL ;
    - clock_trunk ( clock_root Y ) ( clock_sram A ) ( clock_register_0 A ) + USE CLOCK ;
    - clock_sram_leaf ( clock_sram Y ) ( g_bank\[0\].u_bank.u_ways_high.u_macro clk ) ( g_bank\[0\].u_bank.u_ways_low.u_macro clk ) ( g_bank\[0\].u_bank.u_state.u_macro clk ) + USE CLOCK ;
    - clock_register_1 ( clock_register_0 Y ) ( clock_register_1 A ) + USE CLOCK ;
    - clock_register_2 ( clock_register_1 Y ) ( clock_register_2 A ) + USE CLOCK ;
    - clock_register_3 ( clock_register_2 Y ) ( clock_register_3 A ) + USE CLOCK ;
    - clock_register_4 ( clock_register_3 Y ) ( clock_register_4 A ) + USE CLOCK ;
    - clock_register_5 ( clock_register_4 Y ) ( clock_register_5 A ) + USE CLOCK ;
    - clock_register_6 ( clock_register_5 Y ) ( clock_register_6 A ) + USE CLOCK ;
    - clock_register_7 ( clock_register_6 Y ) ( clock_register_7 A ) + USE CLOCK ;
    - clock_register_leaf ( clock_register_7 Y ) ( g_bank\[0\].u_bank.lookup_valid_q$_SDFF_PN0_ CLK ) ( g_bank\[0\].u_bank.ready_q$_SDFF_PN0_ CLK ) ( u_host_port.rsp_valid_q$_SDFF_PN0_ CLK ) + USE CLOCK ;
    - host_req_valid ( PIN host_req_valid ) ( u_host_port.rsp_valid_q$_SDFF_PN0_ D ) + USE SIGNAL ;
    - host_rsp_valid ( PIN host_rsp_valid ) ( u_host_port.rsp_valid_q$_SDFF_PN0_ QN ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_host_port.rsp_valid_q$_SDFF_PN0_ SE ) ( g_bank\[0\].u_bank.lookup_valid_q$_SDFF_PN0_ SE ) ( g_bank\[0\].u_bank.ready_q$_SDFF_PN0_ SE ) + USE SIGNAL ;
    - scan_in\[0\] ( PIN scan_in\[0\] ) ( u_host_port.rsp_valid_q$_SDFF_PN0_ SI ) ( g_bank\[0\].u_bank.lookup_valid_q$_SDFF_PN0_ SI ) ( g_bank\[0\].u_bank.ready_q$_SDFF_PN0_ SI ) + USE SIGNAL ;
END NETS
END DESIGN
