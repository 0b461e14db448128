VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO tcu_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 117.72 BY 126 ;
END tcu_slice

END LIBRARY
