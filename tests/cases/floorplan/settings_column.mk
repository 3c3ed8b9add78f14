# Floorplan
export DIE_AREA = 0 0 1840.32 1621.62
export CORE_AREA = 10.08 11.34 1830.24 1610.28
export MACRO_PLACE_HALO = 10 10
export MACRO_CHANNEL = 110
export MOUTH_DEPTH = 200
export PIN_ORDER = tests/cases/floorplan/pins_column.txt
export RING_REGISTER_DEPTH = 80
export RING_REGISTER_REACH = 40

# Macro column
export MACRO_COLUMN = ptag=u_ptag.u_macro odd=u_data_way0_odd.u_macro,u_data_way1_odd.u_macro tag=u_vtag0.u_macro,u_vtag1.u_macro even=u_data_way0_even.u_macro,u_data_way1_even.u_macro
export DATA_CHANNELS = odd even
