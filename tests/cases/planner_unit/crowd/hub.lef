VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO hub
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN hub 0 0 ;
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
  PIN dat_out[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 8.544 1.260 8.640 1.284 ;
    END
  END dat_out[8]
  PIN dat_out[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 8.544 1.356 8.640 1.380 ;
    END
  END dat_out[9]
  PIN dat_out[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 8.544 1.452 8.640 1.476 ;
    END
  END dat_out[10]
  PIN dat_out[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 8.544 1.548 8.640 1.572 ;
    END
  END dat_out[11]
  PIN dat_out[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 8.544 1.644 8.640 1.668 ;
    END
  END dat_out[12]
  PIN dat_out[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 8.544 1.740 8.640 1.764 ;
    END
  END dat_out[13]
  PIN dat_out[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 8.544 1.836 8.640 1.860 ;
    END
  END dat_out[14]
  PIN dat_out[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 8.544 1.932 8.640 1.956 ;
    END
  END dat_out[15]
  PIN dat_out[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 8.544 2.028 8.640 2.052 ;
    END
  END dat_out[16]
  PIN dat_out[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 8.544 2.124 8.640 2.148 ;
    END
  END dat_out[17]
  PIN dat_out[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 8.544 2.220 8.640 2.244 ;
    END
  END dat_out[18]
  PIN dat_out[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 8.544 2.316 8.640 2.340 ;
    END
  END dat_out[19]
  PIN dat_out[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 8.544 2.412 8.640 2.436 ;
    END
  END dat_out[20]
  PIN dat_out[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 8.544 2.508 8.640 2.532 ;
    END
  END dat_out[21]
  PIN dat_out[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 8.544 2.604 8.640 2.628 ;
    END
  END dat_out[22]
  PIN dat_out[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 8.544 2.700 8.640 2.724 ;
    END
  END dat_out[23]
  PIN dat_out[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 8.544 2.796 8.640 2.820 ;
    END
  END dat_out[24]
  PIN dat_out[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 8.544 2.892 8.640 2.916 ;
    END
  END dat_out[25]
  PIN dat_out[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 8.544 2.988 8.640 3.012 ;
    END
  END dat_out[26]
  PIN dat_out[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 8.544 3.084 8.640 3.108 ;
    END
  END dat_out[27]
  PIN dat_out[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 8.544 3.180 8.640 3.204 ;
    END
  END dat_out[28]
  PIN dat_out[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 8.544 3.276 8.640 3.300 ;
    END
  END dat_out[29]
  PIN rst_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 8.544 4.812 8.640 4.836 ;
    END
  END rst_out[0]
  PIN rst_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 8.544 4.908 8.640 4.932 ;
    END
  END rst_out[1]
  PIN rst_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 8.544 5.004 8.640 5.028 ;
    END
  END rst_out[2]
  PIN rst_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 8.544 5.100 8.640 5.124 ;
    END
  END rst_out[3]
  PIN rst_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 8.544 5.196 8.640 5.220 ;
    END
  END rst_out[4]
  PIN rst_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 8.544 5.292 8.640 5.316 ;
    END
  END rst_out[5]
  PIN rst_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 8.544 5.388 8.640 5.412 ;
    END
  END rst_out[6]
  PIN rst_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 8.544 5.484 8.640 5.508 ;
    END
  END rst_out[7]
  PIN rst_out[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 8.544 5.580 8.640 5.604 ;
    END
  END rst_out[8]
  PIN rst_out[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 8.544 5.676 8.640 5.700 ;
    END
  END rst_out[9]
  PIN rst_out[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 8.544 5.772 8.640 5.796 ;
    END
  END rst_out[10]
  PIN rst_out[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 8.544 5.868 8.640 5.892 ;
    END
  END rst_out[11]
  PIN rst_out[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 8.544 5.964 8.640 5.988 ;
    END
  END rst_out[12]
  PIN rst_out[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 8.544 6.060 8.640 6.084 ;
    END
  END rst_out[13]
  PIN rst_out[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 8.544 6.156 8.640 6.180 ;
    END
  END rst_out[14]
  PIN rst_out[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 8.544 6.252 8.640 6.276 ;
    END
  END rst_out[15]
  PIN rst_out[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 8.544 6.348 8.640 6.372 ;
    END
  END rst_out[16]
  PIN rst_out[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 8.544 6.444 8.640 6.468 ;
    END
  END rst_out[17]
  PIN rst_out[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 8.544 6.540 8.640 6.564 ;
    END
  END rst_out[18]
  PIN rst_out[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 8.544 6.636 8.640 6.660 ;
    END
  END rst_out[19]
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
END hub

END LIBRARY
