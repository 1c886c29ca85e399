VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN square ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 17280 17280 ) ;

TRACKS X 9 DO 480 STEP 36 LAYER M1 ;
TRACKS Y 9 DO 480 STEP 36 LAYER M1 ;
TRACKS X 9 DO 480 STEP 36 LAYER M2 ;
TRACKS Y 45 DO 64 STEP 270 LAYER M2 ;
TRACKS Y 81 DO 64 STEP 270 LAYER M2 ;
TRACKS Y 117 DO 64 STEP 270 LAYER M2 ;
TRACKS Y 153 DO 64 STEP 270 LAYER M2 ;
TRACKS Y 189 DO 64 STEP 270 LAYER M2 ;
TRACKS Y 225 DO 64 STEP 270 LAYER M2 ;
TRACKS Y 270 DO 63 STEP 270 LAYER M2 ;
TRACKS X 9 DO 480 STEP 36 LAYER M3 ;
TRACKS Y 9 DO 480 STEP 36 LAYER M3 ;
TRACKS X 9 DO 480 STEP 36 LAYER M4 ;
TRACKS Y 24 DO 360 STEP 48 LAYER M4 ;
TRACKS X 24 DO 360 STEP 48 LAYER M5 ;
TRACKS Y 24 DO 360 STEP 48 LAYER M5 ;
TRACKS X 24 DO 360 STEP 48 LAYER M6 ;
TRACKS Y 32 DO 270 STEP 64 LAYER M6 ;
TRACKS X 32 DO 270 STEP 64 LAYER M7 ;
TRACKS Y 32 DO 270 STEP 64 LAYER M7 ;

COMPONENTS 4 ;
    - c0 core + FIXED ( 0 8640 ) N ;
    - s0 slice + FIXED ( 8640 8640 ) N ;
    - s1 slice + FIXED ( 0 0 ) FS ;
    - c1 core + FIXED ( 8640 0 ) FS ;
END COMPONENTS

PINS 6 ;
    - c0_a + NET c0_a + DIRECTION INPUT + USE SIGNAL ;
    - c0_z + NET c0_z + DIRECTION OUTPUT + USE SIGNAL ;
    - c1_a + NET c1_a + DIRECTION INPUT + USE SIGNAL ;
    - c1_z + NET c1_z + DIRECTION OUTPUT + USE SIGNAL ;
    - chain_in + NET chain_in + DIRECTION INPUT + USE SIGNAL ;
    - chain_out + NET chain_out + DIRECTION OUTPUT + USE SIGNAL ;
END PINS

END DESIGN
