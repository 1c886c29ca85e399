VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO stub_sram
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN stub_sram 0 0 ;
  SIZE 1.200 BY 1.800 ;
  OBS
    LAYER M1 ;
    RECT 0 0 1.200 1.800 ;
    LAYER M2 ;
    RECT 0 0 1.200 1.800 ;
    LAYER M3 ;
    RECT 0 0 1.200 1.800 ;
    LAYER M4 ;
    RECT 0 0 1.200 1.800 ;
  END
END stub_sram

END LIBRARY
