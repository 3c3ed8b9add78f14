# Synthesis of l1d

set top $::env(TOP)
set out_dir $::env(SYNTH_DIR)
set_thread_count $::env(THREADS)

# Read the slow libraries, stdcells first for the units
foreach liberty $::env(SYNTH_LIBS) {
  read_liberty $liberty
}
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
set_dont_use $::env(SYNTH_DONT_USE)

# Keep every register of the RTL under its name, in its own polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros
set_reset_inputs $::env(RESETS)

read_rtl -top $top $::env(RTL_FILES)
link_design $top

# Keep the instantiated clock gates, even where an enable is constant
set clock_gates [get_cells -hierarchical -filter "ref_name == $::env(CLOCK_GATE_CELL)"]
puts "clock gates in the RTL: [llength $clock_gates]"
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SYNTH_SDC)

synthesize -stages $out_dir/stages

# Write the netlist and reports
write_netlist $out_dir/$top.v
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_estimate > $out_dir/estimate.rpt
report_checks -path_count 20 > $out_dir/paths.rpt

# Count cells, all and without buffers and ties
set cells [get_cells *]
set buffers [get_cells -filter "is_buffer == true" *]
set ties [get_cells -filter "ref_name =~ sg13g2_tie*" *]
set macros [get_cells -filter "is_macro == true" *]
set counts [open $out_dir/counts.txt w]
puts $counts "synth_cells [llength $cells]"
puts $counts "logic_cells [expr {[llength $cells] - [llength $buffers] - [llength $ties]}]"
puts $counts "buffers [llength $buffers]"
puts $counts "ties [llength $ties]"
puts $counts "macros [llength $macros]"
close $counts
