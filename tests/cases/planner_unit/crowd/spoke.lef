VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO spoke
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN spoke 0 0 ;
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
  PIN dat_in[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 1.260 0.096 1.284 ;
    END
  END dat_in[8]
  PIN dat_in[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 1.356 0.096 1.380 ;
    END
  END dat_in[9]
  PIN dat_in[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 1.452 0.096 1.476 ;
    END
  END dat_in[10]
  PIN dat_in[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 1.548 0.096 1.572 ;
    END
  END dat_in[11]
  PIN dat_in[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 1.644 0.096 1.668 ;
    END
  END dat_in[12]
  PIN dat_in[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 1.740 0.096 1.764 ;
    END
  END dat_in[13]
  PIN dat_in[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 1.836 0.096 1.860 ;
    END
  END dat_in[14]
  PIN dat_in[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 1.932 0.096 1.956 ;
    END
  END dat_in[15]
  PIN dat_in[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 2.028 0.096 2.052 ;
    END
  END dat_in[16]
  PIN dat_in[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 2.124 0.096 2.148 ;
    END
  END dat_in[17]
  PIN dat_in[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 2.220 0.096 2.244 ;
    END
  END dat_in[18]
  PIN dat_in[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 2.316 0.096 2.340 ;
    END
  END dat_in[19]
  PIN dat_in[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 2.412 0.096 2.436 ;
    END
  END dat_in[20]
  PIN dat_in[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 2.508 0.096 2.532 ;
    END
  END dat_in[21]
  PIN dat_in[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 2.604 0.096 2.628 ;
    END
  END dat_in[22]
  PIN dat_in[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 2.700 0.096 2.724 ;
    END
  END dat_in[23]
  PIN dat_in[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 2.796 0.096 2.820 ;
    END
  END dat_in[24]
  PIN dat_in[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 2.892 0.096 2.916 ;
    END
  END dat_in[25]
  PIN dat_in[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 2.988 0.096 3.012 ;
    END
  END dat_in[26]
  PIN dat_in[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 3.084 0.096 3.108 ;
    END
  END dat_in[27]
  PIN dat_in[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 3.180 0.096 3.204 ;
    END
  END dat_in[28]
  PIN dat_in[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 3.276 0.096 3.300 ;
    END
  END dat_in[29]
  PIN rst_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 4.812 0.096 4.836 ;
    END
  END rst_in[0]
  PIN rst_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 4.908 0.096 4.932 ;
    END
  END rst_in[1]
  PIN rst_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 5.004 0.096 5.028 ;
    END
  END rst_in[2]
  PIN rst_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 5.100 0.096 5.124 ;
    END
  END rst_in[3]
  PIN rst_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 5.196 0.096 5.220 ;
    END
  END rst_in[4]
  PIN rst_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 5.292 0.096 5.316 ;
    END
  END rst_in[5]
  PIN rst_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 5.388 0.096 5.412 ;
    END
  END rst_in[6]
  PIN rst_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 5.484 0.096 5.508 ;
    END
  END rst_in[7]
  PIN rst_in[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 5.580 0.096 5.604 ;
    END
  END rst_in[8]
  PIN rst_in[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 5.676 0.096 5.700 ;
    END
  END rst_in[9]
  PIN rst_in[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 5.772 0.096 5.796 ;
    END
  END rst_in[10]
  PIN rst_in[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 5.868 0.096 5.892 ;
    END
  END rst_in[11]
  PIN rst_in[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 5.964 0.096 5.988 ;
    END
  END rst_in[12]
  PIN rst_in[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 6.060 0.096 6.084 ;
    END
  END rst_in[13]
  PIN rst_in[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 6.156 0.096 6.180 ;
    END
  END rst_in[14]
  PIN rst_in[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 6.252 0.096 6.276 ;
    END
  END rst_in[15]
  PIN rst_in[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 6.348 0.096 6.372 ;
    END
  END rst_in[16]
  PIN rst_in[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 6.444 0.096 6.468 ;
    END
  END rst_in[17]
  PIN rst_in[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 6.540 0.096 6.564 ;
    END
  END rst_in[18]
  PIN rst_in[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 6.636 0.096 6.660 ;
    END
  END rst_in[19]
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
END spoke

END LIBRARY
