# Floorplan
export DIE_AREA = 0 0 767.20 455.80
export CORE_AREA = 20.00 20.00 747.20 435.80
export MACRO_PLACE_HALO = 10 10

# Routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
