VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO core
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 5.184 BY 8.640 ;
  PIN home_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
  END home_rst_n
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 0.500 0.096 0.524 ;
    END
  END core_clk
  PIN uncore_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 0.596 0.096 0.620 ;
    END
  END uncore_clk
  PIN core_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 0.692 0.096 0.716 ;
    END
  END core_rst_n
  PIN cfg_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 0.788 0.096 0.812 ;
    END
  END cfg_in
  PIN cfg_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 0.884 0.096 0.908 ;
    END
  END cfg_out
  PIN home_req[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 0.980 0.096 1.004 ;
    END
  END home_req[0]
  PIN home_req[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 1.076 0.096 1.100 ;
    END
  END home_req[1]
  PIN home_req[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 1.172 0.096 1.196 ;
    END
  END home_req[2]
  PIN home_req[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 1.268 0.096 1.292 ;
    END
  END home_req[3]
  PIN home_resp[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 1.364 0.096 1.388 ;
    END
  END home_resp[0]
  PIN home_resp[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 1.460 0.096 1.484 ;
    END
  END home_resp[1]
  PIN home_resp[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 1.556 0.096 1.580 ;
    END
  END home_resp[2]
  PIN home_resp[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 1.652 0.096 1.676 ;
    END
  END home_resp[3]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT 1.000 0.000 1.032 8.640 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M7 ;
        RECT 2.000 0.000 2.032 8.640 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 1.000 3.000 2.500 6.000 ;
    LAYER M2 ;
      RECT 1.000 3.000 2.500 6.000 ;
    LAYER M3 ;
      RECT 1.000 3.000 2.500 6.000 ;
    LAYER M4 ;
      RECT 1.000 3.000 2.500 6.000 ;
  END
END core

END LIBRARY
