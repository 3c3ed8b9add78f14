# ECO timing repair and routing

source [file join [file dirname [info script]] eco_common.tcl]

stage_note "eco repair: reading $::env(IN_DB)"
set ::clock_tree_built 1
open_corners $::env(IN_DB)
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
freeze_clock_tree
note_clock_wires
reserve_spare_outputs

# Repair in rounds on the extracted wires
# Each round reads the paths of the last route, repairs what misses and routes the
# changed nets again, until setup and hold are met or ECO_ROUNDS have run.
for {set round 1} {1} {incr round} {
  extract_corners eco_round$round
  set setup [report_corners "eco repair: round $round"]
  write_path_reports eco_round$round
  set hold [worst_hold]
  if {$setup >= 0 && $hold >= 0} {
    stage_note "eco repair: setup and hold met after [expr {$round - 1}] rounds"
    break
  }
  if {$round > $::env(ECO_ROUNDS)} {
    stage_note "eco repair: setup $setup ns and hold $hold ns still miss after $::env(ECO_ROUNDS) rounds"
    break
  }
  set snapshot [layout_snapshot]
  global_route -start_incremental
  repair_eco_setup
  repair_eco_hold
  legalize_changes $snapshot
  set changes [layout_changes $snapshot]
  report_changes "eco repair: round $round" eco_round$round $changes
  unroute_nets [dict get $changes nets]
  global_route -end_incremental
  route_changes "eco repair: round $round"
}

# Repair hold in scan shift
use_shift_mode
report_corners "eco repair: shift"
if {[worst_hold] < 0} {
  set snapshot [layout_snapshot]
  global_route -start_incremental
  repair_eco_hold
  legalize_changes $snapshot
  set changes [layout_changes $snapshot]
  report_changes "eco repair: shift" eco_shift $changes
  unroute_nets [dict get $changes nets]
  global_route -end_incremental
  route_changes "eco repair: shift"
}

# Repair antennas left by the routes
# Each round adds diodes where the rules are still broken, places them around the
# locked cells and routes again.
set violations [route_changes "eco repair: check"]
for {set round 1} {$round <= $::env(ANTENNA_ROUNDS)} {incr round} {
  set antennas [check_antennas -report_file [report_file eco_antennas.rpt]]
  stage_note "eco repair: $antennas nets break the antenna rules"
  if {$antennas == 0} {
    break
  }
  set snapshot [layout_snapshot]
  repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
  legalize_changes $snapshot
  report_changes "eco repair: antenna round $round" eco_antenna$round [layout_changes $snapshot]
  set violations [route_changes "eco repair: antenna round $round"]
}

drop_clock_keepouts
release_spare_outputs
save_stage

# Stop on a route that did not close
if {$violations > $::env(ROUTE_MAX_VIOLATIONS)} {
  error "eco repair: $violations violations are left, see [report_file eco_route_drc.rpt]"
}
