VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO cap
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN cap 0 0 ;
  SIZE 2.592 BY 4.32 ;
  PIN status
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 2.496 2.124 2.592 2.148 ;
    END
  END status
END cap

END LIBRARY
