VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pair ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 17280 8640 ) ;

TRACKS X 9 DO 480 STEP 36 LAYER M1 ;
TRACKS Y 9 DO 240 STEP 36 LAYER M1 ;
TRACKS X 9 DO 480 STEP 36 LAYER M2 ;
TRACKS Y 45 DO 32 STEP 270 LAYER M2 ;
TRACKS Y 81 DO 32 STEP 270 LAYER M2 ;
TRACKS Y 117 DO 32 STEP 270 LAYER M2 ;
TRACKS Y 153 DO 32 STEP 270 LAYER M2 ;
TRACKS Y 189 DO 32 STEP 270 LAYER M2 ;
TRACKS Y 225 DO 32 STEP 270 LAYER M2 ;
TRACKS Y 270 DO 31 STEP 270 LAYER M2 ;
TRACKS X 9 DO 480 STEP 36 LAYER M3 ;
TRACKS Y 9 DO 240 STEP 36 LAYER M3 ;
TRACKS X 9 DO 480 STEP 36 LAYER M4 ;
TRACKS Y 24 DO 180 STEP 48 LAYER M4 ;
TRACKS X 24 DO 360 STEP 48 LAYER M5 ;
TRACKS Y 24 DO 180 STEP 48 LAYER M5 ;
TRACKS X 24 DO 360 STEP 48 LAYER M6 ;
TRACKS Y 32 DO 135 STEP 64 LAYER M6 ;
TRACKS X 32 DO 270 STEP 64 LAYER M7 ;
TRACKS Y 32 DO 135 STEP 64 LAYER M7 ;

COMPONENTS 2 ;
    - s0 sender + FIXED ( 0 0 ) N ;
    - r0 receiver + FIXED ( 8640 0 ) N ;
END COMPONENTS

PINS 1 ;
    - seed + NET seed + DIRECTION INPUT + USE SIGNAL ;
END PINS

END DESIGN
