VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN stack ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 17280 8640 ) ;
TRACKS Y 24 DO 180 STEP 48 LAYER M4 ;
VIAS 1 ;
    - pdn34 + RECT M3 ( -40 -17 ) ( 40 17 ) + RECT M4 ( -46 -12 ) ( 46 12 ) ;
END VIAS
SPECIALNETS 1 ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M3 0 + SHAPE STRIPE ( 840 1092 ) pdn34
      NEW M4 0 + SHAPE STRIPE ( 840 1092 ) pdn45_2x1 ;
END SPECIALNETS
END DESIGN
