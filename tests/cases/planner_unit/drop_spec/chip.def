VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN chip ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 7776 4320 ) ;

TRACKS Y 24 DO 90 STEP 48 LAYER M4 ;
TRACKS X 24 DO 162 STEP 48 LAYER M5 ;

COMPONENTS 3 ;
    - c0 cap + FIXED ( 0 0 ) N ;
    - h0 hub + FIXED ( 2592 0 ) N ;
    - c1 cap + FIXED ( 5184 0 ) N ;
END COMPONENTS

PINS 3 ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL ;
    - z + NET z + DIRECTION OUTPUT + USE SIGNAL ;
    - status + NET status + DIRECTION OUTPUT + USE SIGNAL ;
END PINS

END DESIGN
