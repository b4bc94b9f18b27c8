VERSION 5.8 ;
DESIGN render_tile ;
UNITS DISTANCE MICRONS 4000 ;
NETS 1 ;
    - net_a ( cell_a Y ) ( cell_b A ) + USE SIGNAL
      + ROUTED M2 ( 1000 2000 ) ( 5000 * )
      NEW M2 ( 5000 2000 ) VIA23 ;
END NETS
END DESIGN
