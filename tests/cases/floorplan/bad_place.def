VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN roseburg_swc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 240000 345000 ) ;
COMPONENTS 3 ;
    - g_bank\[0\].u_bank.u_ways_low.u_macro fakeram_256x128 + FIXED ( 10000 70000 ) E ;
    - u_port.ready_q SDFHx1_ASAP7_75t_L + PLACED ( 200000 300000 ) N ;
    - u_port.valid_q SDFHx1_ASAP7_75t_L + PLACED ( 30000 100000 ) N ;
END COMPONENTS
PINS 4 ;
    - host_req_valid + NET host_req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 192 ) + PLACED ( 100008 0 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -12 ) ( 192 12 ) + PLACED ( 0 20004 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -12 ) ( 192 12 ) + PLACED ( 0 21012 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M9 ( 0 -12 ) ( 192 12 ) + PLACED ( 0 22020 ) N ;
END PINS
NETS 5 ;
    - clk ( PIN clk ) ( u_port.ready_q CLK ) ( u_port.valid_q CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_port.ready_q SI ) + USE SIGNAL ;
    - ready ( u_port.ready_q QN ) ( u_port.valid_q D ) + USE SIGNAL ;
    - valid ( u_port.valid_q QN ) ( u_port.ready_q D ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
