VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN render_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 12960 2700 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 200 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
    - tap_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 1080 ) N ;
    - flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 2000 1080 ) N ;
    - flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 4000 1080 ) N ;
    - flop_2 SDFHx1_ASAP7_75t_R + PLACED ( 6000 1350 ) FS ;
    - flop_3 SDFHx1_ASAP7_75t_R + PLACED ( 8000 1350 ) FS ;
    - gate_0 NAND2xp5_ASAP7_75t_R + PLACED ( 9500 1350 ) FS ;
    - stray stray_block + FIXED ( 3000 1080 ) N ;
END COMPONENTS
PINS 3 ;
    - in_x + NET in_x + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 2000 96 ) N ;
    - out_pixel + NET out_pixel + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -12 -96 ) ( 12 96 )
        + FIXED ( 8000 96 ) N ;
    - scan_out + NET scan_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 6000 2604 ) S ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M6 216 + SHAPE STRIPE ( 5400 0 ) ( 5400 2700 ) ;
END SPECIALNETS
END DESIGN
