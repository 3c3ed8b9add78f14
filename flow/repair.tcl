# Timing repair after the clock tree

source [file join [file dirname [info script]] corners.tcl]

# Read the database with the port budgets counted from the built tree
stage_note "repair: reading $::env(IN_DB)"
set ::clock_tree_built 1
open_corners $::env(IN_DB)
set_propagated_clock [all_clocks]
set_max_transition $::env(REPAIR_MAX_SLEW) [current_design]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement
report_corners "repair: before"

# Repair slew, load and fanout
# The margins cover long nets that read over their limits once extracted.
stage_note "repair: slew, load and fanout"
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)

# Repair setup at slow, then hold at both corners
stage_note "repair: setup"
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
stage_note "repair: hold"
repair_hold
buffer_bare_ports

# Repair slew again behind the new cells
# A delay cell that ends up driving a long net into an SRAM can break the
# SRAM's slew limit.
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)

# Legalize
detailed_placement
check_placement -verbose

# Count the hold cells, and those at SRAM inputs
set delay_cells 0
set sram_delay_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
    continue
  }
  incr delay_cells
  set net [[$inst findITerm X] getNet]
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      incr sram_delay_cells
      break
    }
  }
}
stage_note "repair: $delay_cells delay cells, $sram_delay_cells of them at SRAM inputs"

estimate_parasitics -placement
report_corners repair
report_clock_arrivals
write_path_reports repair

# Repair hold in scan shift
stage_note "repair: hold in scan shift"
use_shift_mode
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_corners "repair: shift"

save_stage
