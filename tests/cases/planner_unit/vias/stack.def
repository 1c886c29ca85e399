VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN stack ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 17280 8640 ) ;
TRACKS Y 24 DO 180 STEP 48 LAYER M4 ;
TRACKS X 24 DO 360 STEP 48 LAYER M5 ;
VIAS 3 ;
    - pdn45 + VIARULE M5_M4widePWR0p864 + CUTSIZE 24 24  + LAYERS M4 V4 M5  + CUTSPACING 34 34  + ENCLOSURE 4 0 0 12  + ROWCOL 1 2  ;
    - pdn34 + RECT M3 ( -40 -17 ) ( 40 17 ) + RECT M4 + MASK 1 ( -46 -12 ) ( 46 12 ) + RECT V3 ( 17 -12 ) ( 35 12 ) + RECT V3 ( -35 -12 ) ( -17 12 ) ;
    - pad4 + POLYGON M4 ( -30 -12 ) ( 30 -12 ) ( 30 12 ) ( -30 12 ) + RECT V4 ( -12 -12 ) ( 12 12 ) ;
END VIAS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M5 120 + SHAPE STRIPE ( 840 500 ) ( 840 8140 )
      NEW M4 0 + SHAPE STRIPE ( 840 1092 ) pdn45
      NEW M3 0 + SHAPE STRIPE ( 840 1092 ) pdn34
      NEW M4 0 + SHAPE STRIPE ( 5046 2640 ) pdn45
      NEW M4 0 + SHAPE STRIPE ( 5045 3120 ) pdn45
      NEW M4 0 + SHAPE STRIPE ( 840 4320 ) VIA45
      NEW M4 0 + SHAPE STRIPE ( 840 5400 ) pdn45 DO 1 BY 2 STEP 0 540
      NEW M4 0 + SHAPE STRIPE ( 1000 7000 ) ( 1000 7500 ) pdn45
      NEW M4 0 + SHAPE STRIPE ( 8640 2160 ) pdn45
      NEW M3 0 + SHAPE STRIPE ( 16280 6480 ) pdn34 ;
END SPECIALNETS
END DESIGN
