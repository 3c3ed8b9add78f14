VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;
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
