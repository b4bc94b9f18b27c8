# Bad case for check_views.py: the typical view is slower than the slow one
# at out_a, and the fast view lacks in_b.
VERSION 5.8 ;
MACRO bad
  CLASS BLOCK ;
  SIZE 10 BY 10 ;
  PIN clk
    DIRECTION INPUT ;
  END clk
  PIN in_b
    DIRECTION INPUT ;
  END in_b
  PIN out_a
    DIRECTION OUTPUT ;
  END out_a
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
  END VDD
END bad
END LIBRARY
