VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO blk
  FOREIGN blk 0 0 ;
  CLASS BLOCK ;
  SIZE 20 BY 20 ;
  PIN a
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  0 5 0.5 5.2 ;
    END
  END a
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  8 0 10 20 ;
    END
  END VDD
  OBS
    LAYER Metal2 ;
     RECT  0 0 20 20 ;
  END
END blk
END LIBRARY
