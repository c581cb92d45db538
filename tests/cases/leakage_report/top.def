VERSION 5.8 ;
DESIGN top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 50000 50000 ) ;
COMPONENTS 3 ;
    - u_blk0 block + FIXED ( 0 0 ) N ;
    - u_blk1 block + FIXED ( 20000 0 ) N ;
    - u_x INVx1_ASAP7_75t_R + PLACED ( 40000 0 ) N ;
END COMPONENTS
END DESIGN
