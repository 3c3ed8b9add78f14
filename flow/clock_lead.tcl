# SRAM clock lead

source [file join [file dirname [info script]] corners.tcl]

stage_note "clock lead: reading $::env(IN_DB)"
set ::clock_tree_built 1
open_corners $::env(IN_DB)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set target $::env(MACRO_CLOCK_LEAD)

# Time the tree on global routes
# Estimates from placement put the long clock wires of a retapped buffer up to
# 0.14 ns off the extracted figure, and global routes about 0.02 ns. Each try is
# routed again incrementally, with the global route stage's layers and adjustments.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
reserve_spare_outputs
stage_note "clock lead: routing"
global_route -allow_congestion
estimate_parasitics -global_routing

source [file join [file dirname [info script]] lead.tcl]

# Tune each macro, then those that later taps moved off the target
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getName]
  }
}

# Give the tag macros a target of their own where TAG_CLOCK_LEAD is set
# Their lead is held against the mean of every register on the clock, which stands
# earlier than the registers that capture their read data, so they aim short of the
# data macros' target.
set groups [list $macros $target]
if {[info exists ::env(TAG_CLOCK_LEAD)] && $::env(TAG_CLOCK_LEAD) ne ""} {
  set data_macros {}
  set tag_macros {}
  foreach macro $macros {
    if {$macro in $::env(READ_STRIP_MACROS)} {
      lappend data_macros $macro
    } else {
      lappend tag_macros $macro
    }
  }
  set groups [list $data_macros $target $tag_macros $::env(TAG_CLOCK_LEAD)]
}
foreach {group group_target} $groups {
  foreach macro $group {
    tune_lead "clock lead" $macro $group_target
  }
}
foreach {group group_target} $groups {
  tune_leads_again "clock lead" $group $group_target 2
}

# Delay a read bank's clock where its macros still fall short, and tune again
if {[delay_short_banks "clock lead" $target]} {
  foreach {group group_target} $groups {
    tune_leads_again "clock lead" $group $group_target 2
  }
}

# Report, on the legal placement that the last pass left
report_leads "clock lead" $macros
release_spare_outputs
check_placement -verbose
report_clock_arrivals
report_corners "clock lead"
write_path_reports clock_lead

save_stage
