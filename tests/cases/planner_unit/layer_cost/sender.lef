VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO sender
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN sender 0 0 ;
  SIZE 8.64 BY 8.64 ;
  PIN seed
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 4.332 8.544 4.356 8.640 ;
    END
  END seed
  PIN dat_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 8.544 0.492 8.640 0.516 ;
    END
  END dat_out[0]
  PIN dat_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 8.544 0.588 8.640 0.612 ;
    END
  END dat_out[1]
  PIN dat_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 8.544 0.684 8.640 0.708 ;
    END
  END dat_out[2]
  PIN dat_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 8.544 0.780 8.640 0.804 ;
    END
  END dat_out[3]
  PIN dat_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 8.544 0.876 8.640 0.900 ;
    END
  END dat_out[4]
  PIN dat_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 8.544 0.972 8.640 0.996 ;
    END
  END dat_out[5]
  PIN dat_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 8.544 1.068 8.640 1.092 ;
    END
  END dat_out[6]
  PIN dat_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 8.544 1.164 8.640 1.188 ;
    END
  END dat_out[7]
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
END sender

END LIBRARY
