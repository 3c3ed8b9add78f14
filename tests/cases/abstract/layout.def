VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;
PINS 4 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal2 ( -100000 -2500 ) ( 100000 2500 )
        + FIXED ( 100000 50000 ) N ;
    - ace_acvalid + NET ace_acvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 120000 360 ) N ;
    - ace_crvalid + NET ace_crvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 121440 360 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 40320 ) N ;
END PINS
SPECIALNETS 1 ;
- VDD ( * VDD )
  + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 10080 11340 ) ( 189920 11340 )
  NEW TopMetal1 5000 + SHAPE STRIPE ( 50000 10000 ) ( 50000 90000 )
  NEW TopMetal2 5000 + SHAPE STRIPE ( 0 50000 ) ( 200000 50000 )
  + USE POWER ;
END SPECIALNETS
NETS 3 ;
- ace_acvalid ( PIN ace_acvalid )
  + ROUTED Metal2 ( 120000 0 ) ( 120000 30000 )
  NEW Metal3 ( 120000 30000 ) ( 160000 30000 ) ;
- ace_crvalid ( PIN ace_crvalid )
  + ROUTED Metal4 ( 121440 0 ) ( 121440 40000 )
  NEW Metal5 ( 121440 40000 ) ( 180000 40000 ) ;
- scan_in[0] ( PIN scan_in[0] )
  + ROUTED Metal3 ( 0 40320 ) ( 30000 40320 ) ;
END NETS
END DESIGN
