# Bad case for the top floorplan check: chain 1 passes a gate and chain 2 ends on an open flop output.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN render_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 651186 325620 ) ;
ROW ROW_0 asap7sc7p5t 0 0 FS DO 12000 BY 1 STEP 54 0 ;
COMPONENTS 11 ;
    - g_port\[0\].g_lane\[0\].u_tile render_tile + FIXED ( 5616 49950 ) N ;
    - chain0_flop SDFHx1_ASAP7_75t_R + PLACED ( 100008 20250 ) N ;
    - scan_out_end_0 CKINVDCx20_ASAP7_75t_R + PLACED ( 100008 20520 ) FS ;
    - output0 BUFx2_ASAP7_75t_R + PLACED ( 100980 20520 ) FS ;
    - chain1_flop SDFHx1_ASAP7_75t_R + PLACED ( 120015 20250 ) N ;
    - chain1_gate AND2x2_ASAP7_75t_R + PLACED ( 120015 20520 ) FS ;
    - chain2_flop SDFHx1_ASAP7_75t_R + PLACED ( 140022 20250 ) N ;
    - input3 HB1xp67_ASAP7_75t_R + PLACED ( 160029 20520 ) FS ;
    - chain3_flop SDFHx1_ASAP7_75t_R + PLACED ( 160029 20250 ) N ;
    - scan_out_end_3 INVx1_ASAP7_75t_R + PLACED ( 161001 20520 ) FS ;
    - chain3_load INVx1_ASAP7_75t_R + PLACED ( 161433 20520 ) FS ;
END COMPONENTS
PINS 10 ;
    - pix_clk + NET pix_clk + DIRECTION INPUT + USE CLOCK ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE CLOCK ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 17 ;
    - pix_clk ( PIN pix_clk ) ( chain0_flop CLK ) ( chain1_flop CLK ) ( chain2_flop CLK ) + USE CLOCK ;
    - ring_clk ( PIN ring_clk ) ( chain3_flop CLK ) + USE CLOCK ;
    - scan_in[0] ( PIN scan_in[0] ) ( g_port\[0\].g_lane\[0\].u_tile scan_in[0] ) + USE SIGNAL ;
    - scan_tile_link_0 ( g_port\[0\].g_lane\[0\].u_tile scan_out[0] ) ( g_port\[0\].g_lane\[0\].u_tile scan_in[1] ) + USE SIGNAL ;
    - scan_tile_exit_0 ( g_port\[0\].g_lane\[0\].u_tile scan_out[1] ) ( chain0_flop SI ) + USE SIGNAL ;
    - chain0_q ( chain0_flop QN ) ( scan_out_end_0 A ) + USE SIGNAL ;
    - net0 ( scan_out_end_0 Y ) ( output0 A ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( output0 Y ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( chain1_flop SI ) + USE SIGNAL ;
    - chain1_q ( chain1_flop QN ) ( chain1_gate A ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( chain1_gate Y ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( chain2_flop SI ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( input3 A ) + USE SIGNAL ;
    - net3 ( input3 Y ) ( chain3_flop SI ) + USE SIGNAL ;
    - chain3_q ( chain3_flop QN ) ( chain3_load A ) ( scan_out_end_3 A ) + USE SIGNAL ;
    - scan_out[3] ( PIN scan_out[3] ) ( scan_out_end_3 Y ) + USE SIGNAL ;
END NETS
END DESIGN
