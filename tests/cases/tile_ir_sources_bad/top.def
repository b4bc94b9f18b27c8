VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN render_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 40000 ) ;
VIAS 3 ;
    - VIA56 + RECT M5 ( -108 -800 ) ( 108 800 ) + RECT V5 ( -12 -16 ) ( 12 16 ) + RECT M6 ( -101 -768 ) ( 101 768 ) ;
    - via67 + VIARULE M7_M6 + CUTSIZE 32 32 + LAYERS M6 V6 M7 + CUTSPACING 46 46 + ENCLOSURE 11 0 0 11 + ROWCOL 20 3 ;
    - via78 + VIARULE M8_M7 + CUTSIZE 32 32 + LAYERS M7 V7 M8 + CUTSPACING 46 46 + ENCLOSURE 0 0 11 4 + ROWCOL 21 3 ;
END VIAS
COMPONENTS 2 ;
    - tile_plain render_tile + FIXED ( 5000 5000 ) N ;
    - tile_flipped render_tile + FIXED ( 30000 5000 ) FN ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M8 1600 + SHAPE STRIPE ( 0 15000 ) ( 60000 15000 )
      NEW M5 0 + SHAPE STRIPE ( 10000 15000 ) VIA56
      NEW M6 0 + SHAPE STRIPE ( 10000 15000 ) via67
      NEW M7 0 + SHAPE STRIPE ( 10000 15000 ) via78
      NEW M5 0 + SHAPE STRIPE ( 35000 15000 ) VIA56
      NEW M6 0 + SHAPE STRIPE ( 35000 15000 ) via67
      NEW M7 0 + SHAPE STRIPE ( 35000 15000 ) via78 ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M8 1600 + SHAPE STRIPE ( 0 25000 ) ( 60000 25000 )
      NEW M5 0 + SHAPE STRIPE ( 13000 25000 ) VIA56
      NEW M6 0 + SHAPE STRIPE ( 13000 25000 ) via67
      NEW M7 0 + SHAPE STRIPE ( 13000 25000 ) via78
      NEW M5 0 + SHAPE STRIPE ( 32000 25000 ) VIA56
      NEW M7 0 + SHAPE STRIPE ( 32000 25000 ) via78 ;
END SPECIALNETS
END DESIGN
