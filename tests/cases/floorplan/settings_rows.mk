# Floorplan
export DIE_AREA = 0 0 2691.84 1693.44
export CORE_AREA = 10.08 11.34 2681.76 1682.10
export MACRO_PLACE_HALO = 10 10
export MACRO_STACK_MARGIN = 64.80
export MACRO_CHANNEL = 110
export MOUTH_DEPTH = 200
export TRACK_PITCH_X = 0.48
export PIN_ORDER = tests/cases/floorplan/pins_rows.txt
export RING_REGISTER_DEPTH = 80
export RING_REGISTER_REACH = 40

# Macro rows
export MACRO_ORDER = tags_north
export MACRO_TAG_PAIRS = vtag0=u_vtag0_bank0.u_macro,u_vtag0_bank1.u_macro ptag=u_ptag_bank0.u_macro,u_ptag_bank1.u_macro vtag1=u_vtag1_bank0.u_macro,u_vtag1_bank1.u_macro
export MACRO_DATA_PAIRS = even=u_data_way0_even.u_macro,u_data_way1_even.u_macro odd=u_data_way0_odd.u_macro,u_data_way1_odd.u_macro
