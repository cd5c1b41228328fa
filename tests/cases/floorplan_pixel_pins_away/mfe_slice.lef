VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
# Stand-in outline of the slice partition for the floorplan check's bad cases
MACRO mfe_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 2931.84 BY 680.4 ;
  PIN clk_pix
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0 338.8 0.8 339.0 ;
    END
  END clk_pix
END mfe_slice
END LIBRARY
