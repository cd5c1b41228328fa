VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mfe_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3322000 2924280 ) ;
ROW ROW_0 CoreSite 0 0 N DO 100 BY 1 STEP 480 0 ;
COMPONENTS 4 ;
    - u_slice3 mfe_slice + FIXED ( 260160 11340 ) N ;
    - u_slice2 mfe_slice + FIXED ( 260160 751740 ) N ;
    - u_slice1 mfe_slice + FIXED ( 260160 1492140 ) N ;
    - u_slice0 mfe_slice + FIXED ( 260160 2232540 ) N ;
END COMPONENTS
PINS 1 ;
    - pix_data[0] + NET pix_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -400 -100 ) ( 400 100 )
        + PLACED ( 400 2454600 ) N ;
END PINS
NETS 1 ;
    - pix_data[0] ( PIN pix_data[0] ) ;
END NETS
END DESIGN
