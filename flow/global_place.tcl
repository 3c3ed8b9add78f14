# Global placement

source [file join [file dirname [info script]] common.tcl]

stage_note "global place: reading $::env(IN_DB)"
open_stage
check_macros
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Build the trees of scan_en and the synchronized resets
# Their buffers and nets are dont_touch from here on, so no repair rebuilds them.
# Unbuffered, these nets would read hundreds of ns late and steer timing-driven
# placement.
set tree 0
foreach net [fanout_tree_nets] {
  set name [expr {[llength [$net getBTerms]] ? "[[lindex [$net getBTerms] 0] getName]_tree" : "reset_tree_$tree"}]
  incr tree
  foreach buffer [build_fanout_tree $net $name] {
    set inst [[ord::get_db_block] findInst $buffer]
    $inst setDoNotTouch 1
    [[$inst findITerm X] getNet] setDoNotTouch 1
  }
  $net setDoNotTouch 1
}

# Place again, timed at the slow corner
# The scan data pins are still open and scan_en is held low, so timing weighs the
# functional paths alone. The chains are stitched afterwards along this placement.
# Repair waits for detailed placement, where the wires are better known.
stage_note "global place: placing [llength [get_cells *]] instances, timed"
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_placement -timing_driven -routability_driven -keep_resize_below_overflow 0 -density $::env(PLACE_DENSITY) \
  -random_seed $::env(PLACE_SEED)

# Take away the density caps over the channels
# The detailed placer would treat them as closed; the channel mouths stay blocked.
set caps 0
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
    incr caps
  }
}
stage_note "global place: $caps density caps taken away"

estimate_parasitics -placement
report_worst_slack -max
report_design_area

save_stage
