VERSION 5.8 ;
DESIGN block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 4 ;
    - u_a INVx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    u_b INVx1_ASAP7_75t_L + PLACED ( 1000 0 ) N ;
    - u_c INVx1_ASAP7_75t_R + PLACED ( 2000 0 ) N ;
    - fill_0 FILLER_ASAP7_75t_L + PLACED ( 3000 0 ) N ;
END COMPONENTS
END DESIGN
