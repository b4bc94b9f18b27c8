VERSION 5.8 ;
MACRO render_tile
  CLASS BLOCK ;
  SIZE 63.936 BY 113.400 ;
END render_tile
END LIBRARY
