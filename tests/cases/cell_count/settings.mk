# Spare cells
export SPARE_GROUP = inv:sg13g2_inv_1:2 buf:sg13g2_buf_1:1 nand2:sg13g2_nand2_1:2 nor2:sg13g2_nor2_1:2 \
  and2:sg13g2_and2_1:1 or2:sg13g2_or2_1:1 a21oi:sg13g2_a21oi_1:1 o21ai:sg13g2_o21ai_1:1 \
  mux2:sg13g2_mux2_1:1 xor2:sg13g2_xor2_1:1 flop:sg13g2_sdfrbp_1:1
export TIE_LOW = sg13g2_tielo
