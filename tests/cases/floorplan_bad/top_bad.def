VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN render_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 296190 ) ;
ROW ROW_0 asap7sc7p5t 0 0 FS DO 7407 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - g_port\[0\].g_lane\[0\].u_tile render_tile + FIXED ( 5616 49950 ) N ;
    - g_port\[1\].g_lane\[0\].u_tile render_tile + FIXED ( 83552 49950 ) S ;
    - g_port\[0\].u_pattern.u_ram fakeram_256x64 + FIXED ( 200000 6480 ) FN ;
    - u_ring_node.count\[0\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 120000 20250 ) N ;
    - u_output_registers.out_data\[0\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + PLACED ( 10000 20250 ) N ;
END COMPONENTS
PINS 2 ;
    - out0_data[0] + NET out0_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -12 0 ) ( 12 480 )
        + FIXED ( 0 20000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 480 )
        + FIXED ( 1000 296190 ) S ;
END PINS
BLOCKAGES 1 ;
    - PLACEMENT
      RECT ( 4616 48950 ) ( 70552 164350 ) ;
END BLOCKAGES
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M6 288 + SHAPE STRIPE ( 0 60000 ) ( 400000 60000 ) ;
END SPECIALNETS
NETS 2 ;
    - out0_data[0] ( PIN out0_data[0] ) ( u_output_registers.out_data\[0\]$_SDFF_PP0_ QN ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) + USE SIGNAL ;
END NETS
END DESIGN
