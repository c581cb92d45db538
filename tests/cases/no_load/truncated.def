VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN no_load_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 5400 ) ;
COMPONENTS 8 ;
    - u_buf BUFx2_ASAP7_75t_L + PLACED ( 1080 540 ) N ;
    - u_inv INVx1_ASAP7_75t_L + PLACED ( 2160 540 ) N ;
    - u_nand NAND2x1_ASAP7_75t_L + PLACED ( 3240 540 ) N ;
    - spare_nand NAND2x1_ASAP7_75t_L + PLACED ( 4320 540 ) N ;
    - spare_tiehi TIEHIx1_ASAP7_75t_L + PLACED ( 5400 540 ) N ;
    - tie_lo TIELOx1_ASAP7_75t_L + PLACED ( 6480 540 ) N ;
    - tap TAPCELL_ASAP7_75t_L + PLACED ( 1080 1620 ) N ;
    - fill FILLER_ASAP7_75t_L + PLACED ( 2160 1620 ) N ;
END COMPONENTS
PINS 4 ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL ;
    - b + NET b + DIRECTION INPUT + USE SIGNAL ;
    - y + NET y + DIRECTION OUTPUT + USE SIGNAL ;
