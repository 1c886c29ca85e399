VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO hub
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN hub 0 0 ;
  SIZE 2.592 BY 4.32 ;
  PIN a
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 1.092 4.224 1.116 4.320 ;
    END
  END a
  PIN z
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 1.476 4.224 1.500 4.320 ;
    END
  END z
END hub

END LIBRARY
