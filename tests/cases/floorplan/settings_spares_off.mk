# Floorplan
export DIE_AREA = 0 0 2179.20 1372.14
export CORE_AREA = 10.08 11.34 2169.12 1360.80
export MACRO_PLACE_HALO = 10 10
export MOUTH_DEPTH = 200
export PIN_ORDER = tests/cases/floorplan/pins_spares.txt
export TIE_FANOUT = 8
export RING_REGISTER_DEPTH = 80
export RING_REGISTER_REACH = 40

# Scan
export TIE_LOW = sg13g2_tielo
