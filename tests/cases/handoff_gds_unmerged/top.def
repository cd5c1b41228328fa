VERSION 5.8 ;
DESIGN top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 50000 30000 ) ;
COMPONENTS 2 ;
    - u_blk0 blk + FIXED ( 0 0 ) N ;
    - u_blk1 blk + FIXED ( 30000 0 ) N ;
END COMPONENTS
END DESIGN
