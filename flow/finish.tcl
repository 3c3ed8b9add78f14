# Fill, final checks and outputs

source [file join [file dirname [info script]] corners.tcl]

stage_note "finish: reading $::env(IN_DB)"
set ::clock_tree_built 1
open_corners $::env(IN_DB)
set_propagated_clock [all_clocks]

# Fill the rows
# Fill cells only: the kit's decap cells break rule M1.b.
stage_note "finish: filling the rows"
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_supplies

# Check the wiring
set drc_report [report_file final_drc.rpt]
drt::check_drc -output_file $drc_report
set antennas [check_antennas -report_file [report_file final_antennas.rpt]]
stage_note "finish: $antennas nets break the antenna rules, router check in $drc_report"

# Write the database, DEF and netlist
# These come before the extraction, which drops the router's patches.
save_stage
write_def $::env(OUT_DEF)
stage_note "finish: wrote $::env(OUT_DEF)"
write_verilog $::env(OUT_NETLIST)
stage_note "finish: wrote $::env(OUT_NETLIST)"

# Report timing on extracted wires
stage_note "finish: extracting"
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [report_file final.spef]
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
report_corners finish
report_clock_arrivals
write_path_reports finish
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file final_limits.rpt]
stage_note "finish: slew, load and fanout misses in [report_file final_limits.rpt]"

# Write the functional constraints
write_sdc $::env(OUT_SDC)
stage_note "finish: wrote $::env(OUT_SDC)"

# Report scan shift
use_shift_mode
report_corners "finish: shift"
