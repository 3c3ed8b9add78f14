# Global route

source [file join [file dirname [info script]] corners.tcl]

stage_note "global route: reading $::env(IN_DB)"
set ::clock_tree_built 1
open_corners $::env(IN_DB)
set_propagated_clock [all_clocks]
set_max_transition $::env(REPAIR_MAX_SLEW) [current_design]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Keep part of each layer free for the detailed router
# Metal2 carries the cells' pin access and the south pins, so it gives up most.
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

reserve_spare_outputs

# Route, and stop on any overflow
# The congestion report is written before the stage stops, so that the map can
# still be drawn from it.
stage_note "global route: routing"
set congestion [report_file global_route_congestion.rpt]
file delete $congestion
if {[catch {global_route -congestion_report_file $congestion} message]} {
  stage_note "global route: overflow, see $congestion"
  error $message
}
report_congestion "global route" $congestion

# Repair on the routed wires
estimate_parasitics -global_routing
report_corners "global route: routed"
stage_note "global route: repair"
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_hold
buffer_bare_ports
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $congestion
estimate_parasitics -global_routing
set setup [report_corners "global route"]
report_clock_arrivals
write_path_reports global_route

# Repair hold in scan shift
stage_note "global route: hold in scan shift"
global_route -start_incremental
use_shift_mode
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_hold
detailed_placement
global_route -end_incremental -congestion_report_file $congestion

# Repair antennas
# Diodes go in now, while the rows have room; the detailed router mends what is left.
stage_note "global route: antennas"
repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
check_placement -verbose
check_antennas -report_file [report_file global_route_antennas.rpt]
report_congestion "global route" $congestion
estimate_parasitics -global_routing
report_corners "global route: shift"

save_stage
write_def $::env(OUT_DEF)

# Route in detail only what nearly meets timing
if {$setup < $::env(ROUTE_SETUP_LIMIT)} {
  error "global route: setup slack $setup ns at slow is below ROUTE_SETUP_LIMIT ($::env(ROUTE_SETUP_LIMIT) ns)"
}
