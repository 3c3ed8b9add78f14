VERSION 5.8 ;
DESIGN small ;
UNITS DISTANCES MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 3 ;
    - driver sg13g2_buf_1 + PLACED ( 1000 1000 ) N ;
    - load sg13g2_inv_1 + PLACED ( 9000 1000 ) N ;
    - spare_r00_c00_and2_0 sg13g2_and2_1 + FIXED ( 5000 1000 ) N ;
END COMPONENTS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 3780 ) ( 20000 3780 ) ;
END SPECIALNETS
NETS 3 ;
    - a ( driver X ) ( spare_r00_c00_and2_0 A ) + USE SIGNAL
      + ROUTED Metal2 ( 1500 2000 ) ( 1500 6000 )
      NEW Metal3 ( 1500 6000 ) ( 5200 6000 ) Via2_YX ;
    - b ( load Y ) + USE SIGNAL
      + ROUTED Metal2 ( 9800 2000 ) ( 9800 4000 ) ;
    - tie ( spare_r00_c00_and2_0 B ) + USE SIGNAL
      + ROUTED Metal2 ( 5100 1500 ) ( 5100 1900 ) ;
END NETS
END DESIGN
