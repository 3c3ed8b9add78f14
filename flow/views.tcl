# Hand-off views of one corner

source [file join [file dirname [info script]] common.tcl]

# Each corner is written in a session of its own. With several corners loaded, every
# timing model would get the slow corner's clock-to-output.
set corner $::env(VIEW_CORNER)
stage_note "views: $corner corner from $::env(IN_DB)"
foreach liberty $::env(VIEW_LIBS) {
  read_liberty $liberty
}
read_db $::env(IN_DB)

# Copy the constraints without their input drivers
# A driving cell on the ports would be counted into every arc of the model.
set sdc_dir [file join $::env(VIEW_DIR) sdc_$corner]
file mkdir $sdc_dir
foreach source [glob [file join [file dirname $::env(SDC_FILE)] *.sdc]] {
  set input [open $source]
  set output [open [file join $sdc_dir [file tail $source]] w]
  while {[gets $input line] >= 0} {
    if {![regexp {^\s*set_driving_cell\M} $line]} {
      puts $output $line
    }
  }
  close $input
  close $output
}
set ::env(SDC_FILE) [file join $sdc_dir [file tail $::env(SDC_FILE)]]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Extract the wires
stage_note "views: extracting"
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file join $::env(VIEW_DIR) $::env(TOP)_$corner.spef]
write_spef $spef
read_spef $spef
stage_note "views: wrote $spef"

# Write the timing model
set liberty [file join $::env(VIEW_DIR) $::env(TOP)_$corner.lib]
write_timing_model -library_name $::env(TOP)_$corner -cell_name $::env(TOP) $liberty
stage_note "views: wrote $liberty"

# Write the abstract once
if {$corner eq [lindex $::env(VIEW_CORNERS) 0]} {
  set lef [file join $::env(VIEW_DIR) $::env(TOP).lef]
  write_abstract_lef -bloat_occupied_layers $lef
  stage_note "views: wrote $lef"
}
