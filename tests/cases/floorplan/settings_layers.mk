# Floorplan
export DIE_AREA = 0 0 735.52 474.70
export CORE_AREA = 20.00 20.00 715.52 454.70
export MACRO_PLACE_HALO = 10 10

# Routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
