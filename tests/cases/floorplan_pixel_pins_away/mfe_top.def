VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mfe_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3322000 2846340 ) ;
ROW ROW_0 CoreSite 0 0 N DO 100 BY 1 STEP 480 0 ;
COMPONENTS 4 ;
    - u_slice3 mfe_slice + FIXED ( 260160 11340 ) N ;
    - u_slice2 mfe_slice + FIXED ( 260160 725760 ) N ;
    - u_slice1 mfe_slice + FIXED ( 260160 1440180 ) N ;
    - u_slice0 mfe_slice + FIXED ( 260160 2154600 ) N ;
END COMPONENTS
PINS 2 ;
    - pix_data[0] + NET pix_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -400 -100 ) ( 400 100 )
        + PLACED ( 400 311340 ) N ;
    - pix_data[200] + NET pix_data[200] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -400 -100 ) ( 400 100 )
        + PLACED ( 400 311340 ) N ;
END PINS
NETS 2 ;
    - pix_data[0] ( PIN pix_data[0] ) ;
    - pix_data[200] ( PIN pix_data[200] ) ;
END NETS
END DESIGN
