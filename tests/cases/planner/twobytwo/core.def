VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN core ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5184 8640 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 96 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 96 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 96 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 96 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 0 1080 N DO 96 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 0 1350 FS DO 96 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 0 1620 N DO 96 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 0 1890 FS DO 96 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 0 2160 N DO 96 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 0 2430 FS DO 96 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 0 2700 N DO 96 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 0 2970 FS DO 96 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 0 3240 N DO 96 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 0 3510 FS DO 96 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 0 3780 N DO 96 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 0 4050 FS DO 96 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 0 4320 N DO 96 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 0 4590 FS DO 96 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 0 4860 N DO 96 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 0 5130 FS DO 96 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 0 5400 N DO 96 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 0 5670 FS DO 96 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 0 5940 N DO 96 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 0 6210 FS DO 96 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 0 6480 N DO 96 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 0 6750 FS DO 96 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 0 7020 N DO 96 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 0 7290 FS DO 96 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 0 7560 N DO 96 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 0 7830 FS DO 96 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 0 8100 N DO 96 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 0 8370 FS DO 96 BY 1 STEP 54 0 ;
TRACKS Y 24 DO 180 STEP 48 LAYER M4 ;
TRACKS X 24 DO 108 STEP 48 LAYER M5 ;
TRACKS Y 32 DO 135 STEP 64 LAYER M6 ;
TRACKS X 32 DO 81 STEP 64 LAYER M7 ;
COMPONENTS 0 ;
END COMPONENTS
END DESIGN
