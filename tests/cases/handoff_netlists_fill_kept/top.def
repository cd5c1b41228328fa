VERSION 5.8 ;
DESIGN top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 3 ;
    - u_inv sg13g2_inv_1 + PLACED ( 0 0 ) N ;
    - FILLER_0_0 sg13g2_fill_1 + PLACED ( 1000 0 ) N ;
    - ANTENNA_1 sg13g2_antennanp + PLACED ( 2000 0 ) N ;
END COMPONENTS
END DESIGN
