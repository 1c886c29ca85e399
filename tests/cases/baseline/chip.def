VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN chip ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 34560 34560 ) ;

COMPONENTS 4 ;
    - c0 core + PLACED ( 0 17280 ) N ;
    - s0 l2slice + PLACED ( 17280 17280 ) N ;
    - s1 l2slice + PLACED ( 0 0 ) FS ;
    - c1 core + PLACED ( 17280 0 ) FS ;
END COMPONENTS

PINS 4 ;
    - c0_core_clk + NET c0_core_clk + DIRECTION INPUT + USE CLOCK ;
    - c1_core_clk + NET c1_core_clk + DIRECTION INPUT + USE CLOCK ;
    - c0_core_rst_n + NET c0_core_rst_n + DIRECTION INPUT + USE RESET ;
    - c1_core_rst_n + NET c1_core_rst_n + DIRECTION INPUT + USE RESET ;
END PINS

END DESIGN
