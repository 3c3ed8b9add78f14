# ECO pin move on the base's routed layout

source [file join [file dirname [info script]] eco_common.tcl]

stage_note "eco pins: reading $::env(IN_DB)"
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

# Time the base at the final budgets
remove_fillers
extract_corners eco_base
report_corners "eco pins: base"
write_path_reports eco_base
set snapshot [layout_snapshot]

# Move the pins that the ECO order puts elsewhere
global_route -start_incremental
set moved [move_pins $::env(ECO_PIN_ORDER)]

# Move each moved port's buffer as far as its pin
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffers 0
foreach {bterm shift_x shift_y} $moved {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    continue
  }
  set inst [[lindex $iterms 0] getInst]
  if {![string match sg13g2_buf* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + round($shift_x * $dbu)}] [expr {$y + round($shift_y * $dbu)}]
  incr buffers
}
stage_note "eco pins: $buffers port buffers moved with their pins"
legalize_changes $snapshot

# Route the moved nets anew
set changes [layout_changes $snapshot]
report_changes "eco pins" eco_pins $changes
unroute_nets [dict get $changes nets]
global_route -end_incremental
route_changes "eco pins"

drop_clock_keepouts
release_spare_outputs
save_stage
