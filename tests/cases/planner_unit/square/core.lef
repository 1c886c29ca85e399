VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO core
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN core 0 0 ;
  SIZE 8.64 BY 8.64 ;
  PIN a
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 2.892 8.544 2.916 8.640 ;
    END
  END a
  PIN z
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 5.772 8.544 5.796 8.640 ;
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
END core

END LIBRARY
