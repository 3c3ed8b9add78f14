# Wire-length placement

source [file join [file dirname [info script]] common.tcl]

stage_note "wire-length place: reading $::env(IN_DB)"
open_stage
check_macros
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Place by wire length alone, to find where the loads of the large nets sit
stage_note "wire-length place: placing [llength [get_cells *]] instances at density $::env(PLACE_DENSITY)"
global_placement -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)

save_stage
