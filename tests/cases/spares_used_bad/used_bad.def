# =============================================================================
# used_bad.def : spares misused by a change order
# =============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN render_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 296190 ) ;
ROW ROW_0 asap7sc7p5t 10000 10260 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 10000 10530 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 10000 10800 N DO 1000 BY 1 STEP 54 0 ;
COMPONENTS 21 ;
    - spare_i01_tielo TIELOx1_ASAP7_75t_R + PLACED ( 18000 10260 ) N ;
    - spare_i01_tiehi TIEHIx1_ASAP7_75t_R + PLACED ( 18864 10260 ) N ;
    - spare_i01_ao22_0 AO22x1_ASAP7_75t_R + PLACED ( 19728 10260 ) N ;
    - spare_i01_nand2_0 NAND2x1_ASAP7_75t_R + PLACED ( 20592 10260 ) N ;
    - spare_i01_nor2_0 NOR2x1_ASAP7_75t_R + PLACED ( 21456 10260 ) N ;
    - spare_i01_inv_0 INVx2_ASAP7_75t_R + PLACED ( 18000 10530 ) FS ;
    - spare_i01_nand2_1 NAND2x1_ASAP7_75t_R + PLACED ( 18864 10530 ) FS ;
    - spare_i01_nor2_1 NOR2x1_ASAP7_75t_R + PLACED ( 19728 10530 ) FS ;
    - spare_i01_aoi21_0 AOI21x1_ASAP7_75t_R + PLACED ( 20592 10530 ) FS ;
    - spare_i01_oai21_0 OAI21x1_ASAP7_75t_R + PLACED ( 21456 10530 ) FS ;
    - spare_i01_aoi22_0 AOI22x1_ASAP7_75t_R + PLACED ( 18000 10800 ) N ;
    - spare_i01_xor2_0 XOR2x1_ASAP7_75t_L + PLACED ( 18864 10800 ) N ;
    - spare_i01_inv_1 INVx2_ASAP7_75t_R + PLACED ( 19728 10800 ) N ;
    - spare_i01_buf2_0 BUFx2_ASAP7_75t_R + PLACED ( 20592 10800 ) N ;
    - spare_i02_tielo TIELOx1_ASAP7_75t_R + PLACED ( 48000 10260 ) N ;
    - spare_i02_tiehi TIEHIx1_ASAP7_75t_R + PLACED ( 48864 10260 ) N ;
    - spare_i02_nand2_0 NAND2x1_ASAP7_75t_R + PLACED ( 49728 10260 ) N ;
    - u_const_low TIELOx1_ASAP7_75t_R + PLACED ( 34000 10260 ) N ;
    - u_fix_register SDFHx1_ASAP7_75t_R + PLACED ( 34864 10260 ) N ;
    - u_fix_capture SDFHx1_ASAP7_75t_R + PLACED ( 35728 10260 ) N ;
    - u_fix_hold SDFHx1_ASAP7_75t_R + PLACED ( 36592 10260 ) N ;
END COMPONENTS
NETS 19 ;
    - spare_i01_lo ( spare_i01_tielo L ) ( spare_i01_nand2_0 B ) ( spare_i01_aoi21_0 B ) ( spare_i01_aoi22_0 B2 )
      ( spare_i01_buf2_0 A ) + USE SIGNAL ;
    - spare_i01_hi ( spare_i01_tiehi H ) ( spare_i01_ao22_0 B2 ) ( spare_i01_xor2_0 B ) ( spare_i01_buf2_0 Y ) + USE SIGNAL ;
    - spare_i02_lo ( spare_i02_tielo L ) ( spare_i02_nand2_0 B ) ( spare_i01_oai21_0 A2 ) + USE SIGNAL ;
    - spare_i02_hi ( spare_i02_tiehi H ) ( spare_i01_inv_1 A ) + USE SIGNAL ;
    - spare_i09_hi ( u_fix_hold SE ) + USE SIGNAL ;
    - const_low ( u_const_low L ) ( spare_i01_aoi22_0 A2 ) + USE SIGNAL ;
    - fix_word ( spare_i01_nand2_0 Y ) ( spare_i01_ao22_0 A1 ) ( spare_i01_nor2_0 B ) ( spare_i01_nand2_1 A )
      ( spare_i01_nor2_1 B ) ( spare_i01_aoi21_0 A1 ) ( spare_i01_oai21_0 A1 ) ( spare_i01_aoi22_0 A1 )
      ( spare_i01_xor2_0 A ) ( spare_i02_nand2_0 A ) + USE SIGNAL ;
    - fix_phase ( spare_i01_nor2_0 Y ) ( spare_i01_ao22_0 A2 ) ( spare_i01_inv_0 A ) ( spare_i01_nand2_1 B )
      ( spare_i01_oai21_0 B ) ( spare_i01_aoi22_0 B1 ) + USE SIGNAL ;
    - fix_data ( spare_i01_inv_0 Y ) ( spare_i01_ao22_0 B1 ) + USE SIGNAL ;
    - fix_result ( spare_i01_ao22_0 Y ) ( spare_i01_nand2_0 A ) ( spare_i01_nor2_0 A ) ( u_fix_register D ) + USE SIGNAL ;
    - fix_nor ( spare_i01_nor2_1 Y ) ( u_fix_register SI ) + USE SIGNAL ;
    - fix_undriven ( spare_i01_aoi21_0 A2 ) ( u_fix_register SE ) + USE SIGNAL ;
    - fix_aoi21 ( spare_i01_aoi21_0 Y ) ( u_fix_capture D ) + USE SIGNAL ;
    - fix_oai21 ( spare_i01_oai21_0 Y ) ( u_fix_capture SI ) + USE SIGNAL ;
    - fix_aoi22 ( spare_i01_aoi22_0 Y ) ( u_fix_capture SE ) + USE SIGNAL ;
    - fix_xor ( spare_i01_xor2_0 Y ) ( u_fix_hold D ) + USE SIGNAL ;
    - fix_stray ( spare_i02_nand2_0 Y ) ( u_fix_hold SI ) + USE SIGNAL ;
    - fix_capture_q ( u_fix_capture QN ) ( u_fix_hold CLK ) + USE SIGNAL ;
    - fix_register_q ( u_fix_register QN ) ( u_fix_capture CLK ) + USE SIGNAL ;
END NETS
END DESIGN
