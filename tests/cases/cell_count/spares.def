VERSION 5.8 ;
DESIGN l1d ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 300000 ) ;

COMPONENTS 79 ;
    - u_logic_0 sg13g2_buf_1 + PLACED ( 20000 20000 ) N ;
    - u_logic_1 sg13g2_nand2_1 + PLACED ( 21920 20000 ) N ;
    - u_logic_2 sg13g2_nand2_1 + PLACED ( 23840 20000 ) N ;
    - u_logic_3 sg13g2_buf_1 + PLACED ( 25760 20000 ) N ;
    - u_logic_4 sg13g2_nand2_1 + PLACED ( 27680 20000 ) N ;
    - u_logic_5 sg13g2_nand2_1 + PLACED ( 29600 20000 ) N ;
    - u_logic_6 sg13g2_buf_1 + PLACED ( 31520 20000 ) N ;
    - u_logic_7 sg13g2_nand2_1 + PLACED ( 33440 20000 ) N ;
    - u_logic_8 sg13g2_nand2_1 + PLACED ( 35360 20000 ) N ;
    - u_logic_9 sg13g2_buf_1 + PLACED ( 37280 20000 ) N ;
    - u_logic_10 sg13g2_nand2_1 + PLACED ( 20000 23780 ) N ;
    - u_logic_11 sg13g2_nand2_1 + PLACED ( 21920 23780 ) N ;
    - u_logic_12 sg13g2_buf_1 + PLACED ( 23840 23780 ) N ;
    - u_logic_13 sg13g2_nand2_1 + PLACED ( 25760 23780 ) N ;
    - u_logic_14 sg13g2_nand2_1 + PLACED ( 27680 23780 ) N ;
    - u_logic_15 sg13g2_buf_1 + PLACED ( 29600 23780 ) N ;
    - u_logic_16 sg13g2_nand2_1 + PLACED ( 31520 23780 ) N ;
    - u_logic_17 sg13g2_nand2_1 + PLACED ( 33440 23780 ) N ;
    - u_logic_18 sg13g2_buf_1 + PLACED ( 35360 23780 ) N ;
    - u_logic_19 sg13g2_nand2_1 + PLACED ( 37280 23780 ) N ;
    - u_logic_20 sg13g2_nand2_1 + PLACED ( 20000 27560 ) N ;
    - u_logic_21 sg13g2_buf_1 + PLACED ( 21920 27560 ) N ;
    - u_logic_22 sg13g2_nand2_1 + PLACED ( 23840 27560 ) N ;
    - u_logic_23 sg13g2_nand2_1 + PLACED ( 25760 27560 ) N ;
    - u_logic_24 sg13g2_buf_1 + PLACED ( 27680 27560 ) N ;
    - u_logic_25 sg13g2_nand2_1 + PLACED ( 29600 27560 ) N ;
    - u_logic_26 sg13g2_nand2_1 + PLACED ( 31520 27560 ) N ;
    - u_logic_27 sg13g2_buf_1 + PLACED ( 33440 27560 ) N ;
    - u_logic_28 sg13g2_nand2_1 + PLACED ( 35360 27560 ) N ;
    - u_logic_29 sg13g2_nand2_1 + PLACED ( 37280 27560 ) N ;
    - u_logic_30 sg13g2_buf_1 + PLACED ( 20000 31340 ) N ;
    - u_logic_31 sg13g2_nand2_1 + PLACED ( 21920 31340 ) N ;
    - u_logic_32 sg13g2_nand2_1 + PLACED ( 23840 31340 ) N ;
    - u_logic_33 sg13g2_buf_1 + PLACED ( 25760 31340 ) N ;
    - u_logic_34 sg13g2_nand2_1 + PLACED ( 27680 31340 ) N ;
    - u_logic_35 sg13g2_nand2_1 + PLACED ( 29600 31340 ) N ;
    - u_logic_36 sg13g2_buf_1 + PLACED ( 31520 31340 ) N ;
    - u_logic_37 sg13g2_nand2_1 + PLACED ( 33440 31340 ) N ;
    - u_logic_38 sg13g2_nand2_1 + PLACED ( 35360 31340 ) N ;
    - u_logic_39 sg13g2_buf_1 + PLACED ( 37280 31340 ) N ;
    - u_logic_40 sg13g2_nand2_1 + PLACED ( 20000 35120 ) N ;
    - u_logic_41 sg13g2_nand2_1 + PLACED ( 21920 35120 ) N ;
    - u_logic_42 sg13g2_buf_1 + PLACED ( 23840 35120 ) N ;
    - u_logic_43 sg13g2_nand2_1 + PLACED ( 25760 35120 ) N ;
    - u_logic_44 sg13g2_nand2_1 + PLACED ( 27680 35120 ) N ;
    - u_logic_45 sg13g2_buf_1 + PLACED ( 29600 35120 ) N ;
    - u_logic_46 sg13g2_nand2_1 + PLACED ( 31520 35120 ) N ;
    - u_logic_47 sg13g2_nand2_1 + PLACED ( 33440 35120 ) N ;
    - u_logic_48 sg13g2_buf_1 + PLACED ( 35360 35120 ) N ;
    - u_logic_49 sg13g2_nand2_1 + PLACED ( 37280 35120 ) N ;
    - FILLER_0 sg13g2_fill_2 + PLACED ( 40000 20000 ) N ;
    - FILLER_1 sg13g2_fill_2 + PLACED ( 40960 20000 ) N ;
    - FILLER_2 sg13g2_fill_2 + PLACED ( 41920 20000 ) N ;
    - FILLER_3 sg13g2_fill_2 + PLACED ( 42880 20000 ) N ;
    - FILLER_4 sg13g2_fill_2 + PLACED ( 43840 20000 ) N ;
    - FILLER_5 sg13g2_fill_2 + PLACED ( 44800 20000 ) N ;
    - FILLER_6 sg13g2_fill_2 + PLACED ( 45760 20000 ) N ;
    - FILLER_7 sg13g2_fill_2 + PLACED ( 46720 20000 ) N ;
    - FILLER_8 sg13g2_fill_2 + PLACED ( 47680 20000 ) N ;
    - FILLER_9 sg13g2_fill_2 + PLACED ( 48640 20000 ) N ;
    - u_ptag.u_macro RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 100000 100000 ) N ;
    - spare_r01_c02_inv_0 sg13g2_inv_1 + FIXED ( 20000 60000 ) N ;
    - spare_r01_c02_inv_1 sg13g2_inv_1 + FIXED ( 39200 60000 ) N ;
    - spare_r01_c02_buf_0 sg13g2_buf_1 + FIXED ( 58400 60000 ) N ;
    - spare_r01_c02_nand2_0 sg13g2_nand2_1 + FIXED ( 77600 60000 ) N ;
    - spare_r01_c02_nand2_1 sg13g2_nand2_1 + FIXED ( 96800 60000 ) N ;
    - spare_r01_c02_nor2_0 sg13g2_nor2_1 + FIXED ( 116000 60000 ) N ;
    - spare_r01_c02_nor2_1 sg13g2_nor2_1 + FIXED ( 135200 60000 ) N ;
    - spare_r01_c02_and2_0 sg13g2_and2_1 + FIXED ( 154400 60000 ) N ;
    - spare_r01_c02_or2_0 sg13g2_or2_1 + FIXED ( 173600 60000 ) N ;
    - spare_r01_c02_a21oi_0 sg13g2_a21oi_1 + FIXED ( 192800 60000 ) N ;
    - spare_r01_c02_o21ai_0 sg13g2_o21ai_1 + FIXED ( 212000 60000 ) N ;
    - spare_r01_c02_mux2_0 sg13g2_mux2_1 + FIXED ( 231200 60000 ) N ;
    - spare_r01_c02_xor2_0 sg13g2_xor2_1 + FIXED ( 250400 60000 ) N ;
    - spare_r01_c02_flop_0 sg13g2_sdfrbp_1 + FIXED ( 269600 60000 ) N ;
    - spare_r01_c02_tie_0 sg13g2_tielo + FIXED ( 288800 60000 ) N ;
    - spare_r01_c02_tie_1 sg13g2_tielo + FIXED ( 308000 60000 ) N ;
    - spare_r01_c02_tie_2 sg13g2_tielo + FIXED ( 327200 60000 ) N ;
    - spare_r01_c02_tie_3 sg13g2_tielo + FIXED ( 346400 60000 ) N ;
END COMPONENTS

END DESIGN
