# Pins
export PIN_LAYERS_SOUTH = Metal2 Metal4
export PIN_LAYERS_WEST = Metal3
