# Timing model of the small block

read_liberty $::env(CASE_LIB)
read_verilog [file join $::env(CASE_DIR) small.v]
link_design small
read_sdc $::env(CASE_SDC)
write_timing_model -library_name small_typ -cell_name small $::env(CASE_MODEL)
