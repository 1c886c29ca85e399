VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO bridge
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN bridge 0 0 ;
  SIZE 8.64 BY 8.64 ;
  PIN a
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 4.332 8.544 4.356 8.640 ;
    END
  END a
  PIN z
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 4.332 0.000 4.356 0.096 ;
    END
  END z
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
END bridge

END LIBRARY
