VERSION 5.8 ;
DESIGN l1d ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1100000 700000 ) ;

PINS 23 ;
    - ld0_req_valid + NET ld0_req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -140 0 ) ( 140 840 ) + PLACED ( 40000 0 ) N ;
    - ld0_req_vaddr[0] + NET ld0_req_vaddr[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -140 0 ) ( 140 840 ) + PLACED ( 62857 0 ) N ;
    - ld0_req_vaddr[1] + NET ld0_req_vaddr[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -140 0 ) ( 140 840 ) + PLACED ( 85714 0 ) N ;
    - ld0_req_vaddr[2] + NET ld0_req_vaddr[2] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -140 0 ) ( 140 840 ) + PLACED ( 108571 0 ) N ;
    - ld0_req_vaddr[3] + NET ld0_req_vaddr[3] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -140 0 ) ( 140 840 ) + PLACED ( 131429 0 ) N ;
    - st_req_valid + NET st_req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -140 0 ) ( 140 840 ) + PLACED ( 154286 0 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -140 0 ) ( 140 840 ) + PLACED ( 177143 0 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -140 0 ) ( 140 840 ) + PLACED ( 200000 0 ) N ;
    - axi_arvalid + NET axi_arvalid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -140 0 ) ( 140 840 ) + PLACED ( 230000 0 ) N ;
    - axi_araddr[0] + NET axi_araddr[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -140 0 ) ( 140 840 ) + PLACED ( 255000 0 ) N ;
    - axi_araddr[1] + NET axi_araddr[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -140 0 ) ( 140 840 ) + PLACED ( 280000 0 ) N ;
    - axi_araddr[2] + NET axi_araddr[2] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -140 0 ) ( 140 840 ) + PLACED ( 305000 0 ) N ;
    - axi_araddr[3] + NET axi_araddr[3] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -140 0 ) ( 140 840 ) + PLACED ( 330000 0 ) N ;
    - ace_acvalid + NET ace_acvalid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -140 0 ) ( 140 840 ) + PLACED ( 360000 0 ) N ;
    - ace_acaddr[0] + NET ace_acaddr[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -140 0 ) ( 140 840 ) + PLACED ( 370000 0 ) N ;
    - ace_acaddr[1] + NET ace_acaddr[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -140 0 ) ( 140 840 ) + PLACED ( 380000 0 ) N ;
    - ace_acaddr[2] + NET ace_acaddr[2] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -140 0 ) ( 140 840 ) + PLACED ( 390000 0 ) N ;
    - ace_acaddr[3] + NET ace_acaddr[3] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -140 0 ) ( 140 840 ) + PLACED ( 400000 0 ) N ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( 0 -140 ) ( 840 140 ) + PLACED ( 0 20000 ) N ;
    - ring_in + NET ring_in + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( 0 -140 ) ( 840 140 ) + PLACED ( 0 30000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( 0 -140 ) ( 840 140 ) + PLACED ( 0 40000 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( 0 -140 ) ( 840 140 ) + PLACED ( 0 50000 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( 0 -140 ) ( 840 140 ) + PLACED ( 0 60000 ) N ;
END PINS

END DESIGN
