VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO receiver
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN receiver 0 0 ;
  SIZE 8.64 BY 8.64 ;
  PIN dat_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 0.492 0.096 0.516 ;
    END
  END dat_in[0]
  PIN dat_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 0.588 0.096 0.612 ;
    END
  END dat_in[1]
  PIN dat_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 0.684 0.096 0.708 ;
    END
  END dat_in[2]
  PIN dat_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 0.780 0.096 0.804 ;
    END
  END dat_in[3]
  PIN dat_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 0.876 0.096 0.900 ;
    END
  END dat_in[4]
  PIN dat_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 0.972 0.096 0.996 ;
    END
  END dat_in[5]
  PIN dat_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 1.068 0.096 1.092 ;
    END
  END dat_in[6]
  PIN dat_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 1.164 0.096 1.188 ;
    END
  END dat_in[7]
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
END receiver

END LIBRARY
