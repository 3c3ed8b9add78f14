VERSION 5.8 ;
DESIGN l1d ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 4 ;
    - clkbuf_0_clk sg13g2_buf_16 + PLACED ( 20000 20000 ) N ;
    - clkbuf_leaf_0_clk sg13g2_buf_8 + PLACED ( 40000 20000 ) N ;
    - r0 sg13g2_dfrbpq_1 + PLACED ( 60000 20000 ) N ;
    - u0 sg13g2_inv_1 + PLACED ( 60000 40000 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 4 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK
      + ROUTED Metal2 ( 1000 0 ) ( * 20000 ) via1_2 NEW Metal3 ( 1000 20000 ) ( 20100 * ) ;
    - clknet_0_clk ( clkbuf_0_clk X ) ( clkbuf_leaf_0_clk A ) + USE CLOCK + NONDEFAULTRULE CTS_NDR_0
      + ROUTED Metal3 ( 21000 20500 ) ( 40100 * ) NEW Metal2 ( 40100 20500 ) RECT ( -100 -100 100 100 ) ;
    - clknet_leaf_0_clk ( clkbuf_leaf_0_clk X ) ( r0 CLK ) + USE CLOCK
      + ROUTED Metal3 ( 41000 20900 ) ( 60200 * ) ;
    - n0 ( r0 Q ) ( u0 A ) + USE SIGNAL
      + ROUTED Metal2 ( 61000 21000 ) ( * 40100 ) ;
