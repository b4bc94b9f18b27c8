VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN render_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 30000 ) ;
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M5 216 + SHAPE STRIPE ( 5000 0 ) ( 5000 30000 )
      NEW M5 216 + SHAPE STRIPE ( 15000 0 ) ( 15000 30000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M5 216 + SHAPE STRIPE ( 8000 0 ) ( 8000 30000 )
      NEW M5 216 + SHAPE STRIPE ( 18000 0 ) ( 18000 30000 ) ;
END SPECIALNETS
END DESIGN
