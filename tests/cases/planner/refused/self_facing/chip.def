VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN chip ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10368 17280 ) ;
TRACKS Y 24 DO 360 STEP 48 LAYER M4 ;
TRACKS X 24 DO 216 STEP 48 LAYER M5 ;
TRACKS Y 32 DO 270 STEP 64 LAYER M6 ;
TRACKS X 32 DO 162 STEP 64 LAYER M7 ;
COMPONENTS 4 ;
    - c0 core + PLACED ( 0 8640 ) N ;
    - s0 core + PLACED ( 5184 8640 ) N ;
    - s1 core + PLACED ( 0 0 ) FS ;
    - c1 core + PLACED ( 5184 0 ) FS ;
END COMPONENTS
PINS 0 ;
END PINS
END DESIGN
