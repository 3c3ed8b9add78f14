VERSION 5.8 ;
DESIGN l1d ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 300000 ) ;

COMPONENTS 10 ;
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
END COMPONENTS

END DESIGN
