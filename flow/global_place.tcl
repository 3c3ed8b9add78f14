# Global placement

source [file join [file dirname [info script]] common.tcl]

stage_note "global place: reading $::env(IN_DB)"
open_stage
check_macros
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Place the cells, timed at the slow corner
# The scan data pins are still open and scan_en is held low, so timing weighs the
# functional paths alone. The chains are stitched afterwards along this placement.
stage_note "global place: placing [llength [get_cells *]] instances at density $::env(PLACE_DENSITY)"
global_placement -timing_driven -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)

estimate_parasitics -placement
report_worst_slack -max
report_design_area

save_stage
