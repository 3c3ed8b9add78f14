# Detailed placement

source [file join [file dirname [info script]] common.tcl]

stage_note "detail place: reading $::env(IN_DB)"
open_stage
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Buffer the ports and repair slew, load and fanout
estimate_parasitics -placement
buffer_ports -buffer_cell $::env(PORT_BUFFER)

# Keep the ring output's buffer in the ring fence, beside its pin
# The port buffer joins no group, and placement left it about 90 um from the pin,
# outside the fence.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ring_out [$block findBTerm ring_out]
set ring_buffer [[net_driver [$ring_out getNet]] getInst]
set pin_box [$ring_out getBBox]
[$block findGroup ring_registers] addInst $ring_buffer
$ring_buffer setLocation [[$block getCoreArea] xMin] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
stage_note "detail place: [$ring_buffer getName] fenced beside ring_out"
repair_design

# Repair setup on estimated wires
repair_timing -setup

# Legalize
stage_note "detail place: legalizing [llength [get_cells *]] instances"
detailed_placement
check_placement -verbose
global_connect
check_supplies
check_macros
check_endpoints

# Report timing at the slow corner on estimated wires
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} \
  > [report_file detail_place_setup.rpt]
report_checks -path_delay max -group_path_count 200 -format end > [report_file detail_place_endpoints.rpt]
report_checks -path_delay min -group_path_count 5 > [report_file detail_place_hold.rpt]
report_design_area
report_cell_usage > [report_file detail_place_cells.rpt]

# Sum up cells, utilization and slack
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
stage_note [format "detail place: %d cells, %.0f um2 of cells and %.0f um2 of macros, utilization %.1f%%" \
  $cells $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
stage_note [format "detail place: setup at slow, WNS %.2f ns, TNS %.1f ns" \
  [worst_slack -max] [total_negative_slack -max]]

save_stage
write_def $::env(OUT_DEF)
stage_note "detail place: wrote $::env(OUT_DEF)"

# Route globally to read the congestion; the routes are not kept
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_report_file [report_file detail_place_congestion.rpt]
stage_note "detail place: congestion in [report_file detail_place_congestion.rpt]"
