VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN chip ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 15552 8640 ) ;
COMPONENTS 3 ;
    - c0 core + PLACED ( 0 0 ) N ;
    - s0 l2slice + PLACED ( 5184 0 ) N ;
    - c1 core + PLACED ( 10368 0 ) FN ;
END COMPONENTS
END DESIGN
