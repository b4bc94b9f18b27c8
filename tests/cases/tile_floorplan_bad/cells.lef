VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO TAPCELL_ASAP7_75t_R
  CLASS CORE WELLTAP ;
  SIZE 0.108 BY 0.27 ;
END TAPCELL_ASAP7_75t_R

MACRO SDFHx1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 1.188 BY 0.27 ;
END SDFHx1_ASAP7_75t_R

MACRO NAND2xp5_ASAP7_75t_R
  CLASS CORE ;
  SIZE 0.162 BY 0.27 ;
END NAND2xp5_ASAP7_75t_R

MACRO stray_block
  CLASS BLOCK ;
  SIZE 2.0 BY 0.54 ;
END stray_block

END LIBRARY
