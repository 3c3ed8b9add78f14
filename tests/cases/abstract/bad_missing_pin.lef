VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO small
  FOREIGN small 0 0 ;
  CLASS BLOCK ;
  SIZE 200 BY 100 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal2 ;
        RECT  0 47.5 200 52.5 ;
    END
  END VDD
  PIN ace_acvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  119.9 0 120.1 0.72 ;
    END
  END ace_acvalid
  PIN ace_crvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  121.34 0 121.54 0.72 ;
    END
  END ace_crvalid
  OBS
    LAYER Metal1 ;
     RECT  0 0 200 100 ;
    LAYER Metal2 ;
     RECT  0 0 200 100 ;
    LAYER Metal3 ;
     RECT  0 0 200 100 ;
    LAYER Metal4 ;
     RECT  0 0 200 100 ;
    LAYER Metal5 ;
     RECT  0 0 200 100 ;
    LAYER TopMetal1 ;
     RECT  0 0 200 100 ;
    LAYER TopMetal2 ;
     RECT  0 0 200 100 ;
  END
END small
END LIBRARY
