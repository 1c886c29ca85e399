VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN slice 0 0 ;
  SIZE 8.64 BY 8.64 ;
  PIN east_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 4.332 0.000 4.356 0.096 ;
    END
  END east_out
  PIN west_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 4.332 0.096 4.356 ;
    END
  END west_in
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT 2.000 0.540 2.544 8.100 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M7 ;
        RECT 4.000 0.540 4.544 8.100 ;
    END
  END VSS
END slice

END LIBRARY
