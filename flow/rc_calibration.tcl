# Wire RC fitted to sign-off's extraction at the slow corner

# Set the routing layers
# One set serves every corner. Values that differ by corner were seen to double the
# global-route estimate of short nets at the slow corner.
set_layer_rc -layer Metal1 -resistance 8.5458e-03 -capacitance 1.0000e-10
set_layer_rc -layer Metal2 -resistance 4.3793e-04 -capacitance 1.5693e-04
set_layer_rc -layer Metal3 -resistance 4.4225e-04 -capacitance 2.0751e-04
set_layer_rc -layer Metal4 -resistance 4.4043e-04 -capacitance 1.9684e-04
set_layer_rc -layer Metal5 -resistance 4.4047e-04 -capacitance 1.5591e-04

# Set the vias as sign-off takes them
set_layer_rc -via Via1 -resistance 2.0066e-02
set_layer_rc -via Via2 -resistance 2.0083e-02
set_layer_rc -via Via3 -resistance 2.0072e-02
set_layer_rc -via Via4 -resistance 2.0110e-02

# Set the placement estimate's wires
# Clock wires take the signal values: the router prices clock trunks by the layers,
# and the clock value moved no estimate.
set_wire_rc -signal -resistance 1.0513e-03 -capacitance 1.9422e-04
set_wire_rc -clock -resistance 1.0513e-03 -capacitance 1.9422e-04
