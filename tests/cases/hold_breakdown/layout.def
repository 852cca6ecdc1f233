VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN roseburg_swc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 354000 ) ( 120000 354000 ) ( 120000 164000 ) ( 240000 164000 ) ( 240000 0 ) ;
COMPONENTS 10 ;
    - g_bank\[0\].u_bank.u_state.u_macro fakeram7_256x32 + FIXED ( 25820 118032 ) N ;
    - g_bank\[0\].u_bank.image_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 20088 80190 ) N ;
    - g_bank\[0\].u_bank.image_q\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 24084 80190 ) N ;
    - u_host_port.skid_word\[0\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L + PLACED ( 4104 9990 ) N ;
    - input1 BUFx2_ASAP7_75t_R + PLACED ( 1188 9990 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 21708 80460 ) FS ;
    - hold2 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 22680 80460 ) FS ;
    - hold3 BUFx4_ASAP7_75t_R + SOURCE TIMING + PLACED ( 2592 9990 ) N ;
    - hold4 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 25920 80460 ) FS ;
    - hold5 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 20736 80730 ) N ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 40000 ) N ;
    - host_req_data\[0\] + NET host_req_data\[0\] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 9990 ) N ;
END PINS
NETS 10 ;
    - clk ( PIN clk ) ( g_bank\[0\].u_bank.u_state.u_macro clk ) ( g_bank\[0\].u_bank.image_q\[0\]$_DFF_P_ CLK )
      ( g_bank\[0\].u_bank.image_q\[1\]$_DFF_P_ CLK ) ( u_host_port.skid_word\[0\]$_DFFE_PP_ CLK ) + USE CLOCK ;
    - image_0 ( g_bank\[0\].u_bank.image_q\[0\]$_DFF_P_ QN ) ( hold1 A ) ( hold5 A ) + USE SIGNAL ;
    - net1 ( hold1 Y ) ( hold2 A ) + USE SIGNAL ;
    - net2 ( hold2 Y ) ( g_bank\[0\].u_bank.image_q\[1\]$_DFF_P_ SI ) + USE SIGNAL ;
    - host_req_data\[0\] ( PIN host_req_data\[0\] ) ( input1 A ) + USE SIGNAL ;
    - net3 ( input1 Y ) ( hold3 A ) + USE SIGNAL
      + ROUTED M2 ( 1300 10125 ) ( 2700 * ) ;
    - net4 ( hold3 Y ) ( u_host_port.skid_word\[0\]$_DFFE_PP_ D ) + USE SIGNAL ;
    - state_0 ( g_bank\[0\].u_bank.u_state.u_macro rd_out[0] ) ( hold4 A ) + USE SIGNAL ;
    - net5 ( hold4 Y ) ( g_bank\[0\].u_bank.image_q\[1\]$_DFF_P_ D ) + USE SIGNAL ;
    - net6 ( hold5 Y ) ( g_bank\[0\].u_bank.image_q\[0\]$_DFF_P_ D ) + USE SIGNAL ;
END NETS
END DESIGN
