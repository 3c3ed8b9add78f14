# Placement
export TIE_LOW = sg13g2_tielo
