# Hand-off views of one corner

source [file join [file dirname [info script]] corners.tcl]

# Each corner is written in a session of its own. With several corners loaded, every
# timing model would get the slow corner's clock-to-output.
set corner $::env(VIEW_CORNER)
set top $::env(TOP)
set view_dir $::env(VIEW_DIR)
set work_dir $::env(VIEW_WORK)
file mkdir $view_dir $work_dir
stage_note "views: $corner corner from $::env(IN_DB)"
foreach liberty $::env(VIEW_LIBS) {
  read_liberty $liberty
}
read_db $::env(IN_DB)

# Copy the constraints without their input drivers
# A driving cell on the ports would be counted into every arc of the model, and the
# top level times its own drivers.
set functional_sdc $::env(SDC_FILE)
set sdc_dir [file join $work_dir sdc_$corner]
file mkdir $sdc_dir
foreach source [glob [file join [file dirname $functional_sdc] *.sdc]] {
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
set ::env(SDC_FILE) [file join $sdc_dir [file tail $functional_sdc]]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Extract the wires
stage_note "views: extracting"
extract_parasitics -ext_model_file $::env(RCX_RULES)
set nominal_spef [file join $work_dir ${top}_${corner}_nominal.spef]
write_spef $nominal_spef

# Scale the capacitance to the corner
# Sign-off times the slow corner with 12% more wire capacitance than the nominal
# extraction and the fast corner with 12% less, by the SPEF's capacitance unit. The
# same unit is written here, so that the model and the SPEF agree with sign-off.
set spef [file join $view_dir ${top}_$corner.spef]
set input [open $nominal_spef]
set output [open $spef w]
while {[gets $input line] >= 0} {
  if {[regexp {^\*C_UNIT\s+1\s+PF\s*$} $line]} {
    puts $output "*C_UNIT $::env(VIEW_CAP_SCALE) PF"
    break
  }
  puts $output $line
}
if {[eof $input]} {
  error "views: $nominal_spef has no *C_UNIT 1 PF line"
}
fcopy $input $output
close $input
close $output
file delete $nominal_spef
read_spef $spef
stage_note "views: wrote $spef, capacitance times $::env(VIEW_CAP_SCALE)"

# Write the timing model
set liberty [file join $view_dir ${top}_$corner.lib]
write_timing_model -library_name ${top}_$corner -cell_name $top $liberty
stage_note "views: wrote $liberty"

# Write the abstract, netlists and constraints once
if {$::env(VIEW_FIRST) eq "1"} {
  set lef [file join $view_dir $top.lef]
  write_abstract_lef -bloat_occupied_layers $lef
  stage_note "views: wrote $lef"

  # Write the netlists, without and with supply pins
  write_verilog [file join $view_dir $top.v]
  write_verilog -include_pwr_gnd [file join $view_dir ${top}_pg.v]
  stage_note "views: wrote $top.v and ${top}_pg.v"

  # Write the constraints of each mode as sign-off reads them
  # The port drivers come back, and every sourced file and reference pin is written out.
  set ::env(SDC_FILE) $functional_sdc
  read_constraints
  set_propagated_clock [all_clocks]
  write_sdc [file join $view_dir ${top}_func.sdc]
  use_shift_mode
  write_sdc [file join $view_dir ${top}_shift.sdc]
  stage_note "views: wrote ${top}_func.sdc and ${top}_shift.sdc"
}
