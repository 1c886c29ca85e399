VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cap ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2592 4320 ) ;

ROW ROW_0 asap7sc7p5t 0 1080 N DO 48 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 1350 FS DO 48 BY 1 STEP 54 0 ;

TRACKS Y 24 DO 90 STEP 48 LAYER M4 ;
TRACKS X 24 DO 54 STEP 48 LAYER M5 ;

END DESIGN
