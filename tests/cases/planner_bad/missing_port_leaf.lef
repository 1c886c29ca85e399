VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO leaf
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN leaf 0 0 ;
  SIZE 8.64 BY 8.64 ;
  PIN ctl
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 1.452 8.544 1.476 8.640 ;
    END
  END ctl
  PIN rx
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 8.544 4.428 8.640 4.452 ;
    END
  END rx
  PIN tx
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 8.544 4.236 8.640 4.260 ;
    END
  END tx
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
END leaf

END LIBRARY
