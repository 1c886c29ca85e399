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
    - s0 l2slice + PLACED ( 5184 8640 ) N ;
    - s1 l2slice + PLACED ( 0 0 ) FS ;
    - c1 core + PLACED ( 5184 0 ) FS ;
END COMPONENTS
PINS 18 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL ;
    - uncore_clk + NET uncore_clk + DIRECTION INPUT + USE SIGNAL ;
    - core_rst_n + NET core_rst_n + DIRECTION INPUT + USE SIGNAL ;
    - uncore_rst_n + NET uncore_rst_n + DIRECTION INPUT + USE SIGNAL ;
    - cfg_in + NET cfg_in + DIRECTION INPUT + USE SIGNAL ;
    - cfg_out + NET cfg_out + DIRECTION OUTPUT + USE SIGNAL ;
    - s0_mem_out + NET s0_mem_out + DIRECTION OUTPUT + USE SIGNAL ;
    - s0_mem_resp + NET s0_mem_resp + DIRECTION INPUT + USE SIGNAL ;
    - s1_mem_out + NET s1_mem_out + DIRECTION OUTPUT + USE SIGNAL ;
    - s1_mem_resp + NET s1_mem_resp + DIRECTION INPUT + USE SIGNAL ;
    - chain_west_in[0] + NET chain_west_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - chain_west_in[1] + NET chain_west_in[1] + DIRECTION INPUT + USE SIGNAL ;
    - chain_west_out[0] + NET chain_west_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
    - chain_west_out[1] + NET chain_west_out[1] + DIRECTION OUTPUT + USE SIGNAL ;
    - chain_east_in[0] + NET chain_east_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - chain_east_in[1] + NET chain_east_in[1] + DIRECTION INPUT + USE SIGNAL ;
    - chain_east_out[0] + NET chain_east_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
    - chain_east_out[1] + NET chain_east_out[1] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
END DESIGN
