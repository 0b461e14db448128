VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO same_lef_bad
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 10 BY 10 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT  0 9 10 9.288 ;
    END
  END VDD
  PIN cap_run
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.2 0 4.224 0.5 ;
    END
  END cap_run
  OBS
    LAYER M1 ;
      RECT  0 0 10 10 ;
  END
END same_lef_bad

END LIBRARY
