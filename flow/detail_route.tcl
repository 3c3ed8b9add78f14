# Detailed route

source [file join [file dirname [info script]] corners.tcl]

stage_note "detail route: reading $::env(IN_DB)"
set ::clock_tree_built 1
open_corners $::env(IN_DB)
set_propagated_clock [all_clocks]
set_max_transition $::env(REPAIR_MAX_SLEW) [current_design]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

proc route_violations {report} {
  set count 0
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr count
    }
  }
  close $file
  return $count
}

# Route
set drc_report [report_file detail_route_drc.rpt]
stage_note "detail route: routing"
detailed_route -output_drc $drc_report -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS) \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
set violations [route_violations $drc_report]
stage_note "detail route: $violations violations"

# Repair slew, load and hold on the extracted wires, in both modes
# Detours in the crowded data channels can leave an SRAM input over its slew
# limit, and the last reroutes can take back hold slack, neither of which the
# estimates before routing showed.
stage_note "detail route: repairing on extracted wires"
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [report_file detail_route.spef]
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
set cells [llength [get_cells *]]
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_hold
report_corners "detail route: extracted"
use_shift_mode
repair_hold
report_corners "detail route: extracted, shift"
detailed_placement
global_route -end_incremental
stage_note "detail route: [expr {[llength [get_cells *]] - $cells}] cells added, routing again"
detailed_route -output_drc $drc_report -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS) \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
set violations [route_violations $drc_report]
stage_note "detail route: $violations violations"

# Repair antennas left by the route
# Each round adds diodes where the rules are still broken and routes again.
for {set round 1} {$round <= $::env(ANTENNA_ROUNDS)} {incr round} {
  set antennas [check_antennas -report_file [report_file detail_route_antennas.rpt]]
  stage_note "detail route: $antennas nets break the antenna rules"
  if {$antennas == 0} {
    break
  }
  repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
  detailed_placement
  check_placement -verbose
  detailed_route -output_drc $drc_report -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS) \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
  set violations [route_violations $drc_report]
  stage_note "detail route: $violations violations after antenna round $round"
}

release_spare_outputs
save_stage

# Stop on a route that did not close
if {$violations > $::env(ROUTE_MAX_VIOLATIONS)} {
  error "detail route: $violations violations are left, see $drc_report"
}
