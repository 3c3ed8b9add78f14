# Balmhorn-L1D functional mode

set constraints_dir [file dirname [info script]]

# Clocks
create_clock -name clk -period 8.70 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]

# Hold scan and the reset bypass off. A layout run may set SCAN_FREE=1 to leave both
# free, so that repair also sees the shift paths; sign-off always reads them held.
if {![info exists ::env(SCAN_FREE)] || $::env(SCAN_FREE) != 1} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_mode]
}

# Port budgets
# The ECO revision passes its final budgets in CORE_BUDGET_NS and SYSTEM_BUDGET_NS.
set core_budget 3.5
if {[info exists ::env(CORE_BUDGET_NS)]} {
  set core_budget $::env(CORE_BUDGET_NS)
}
set system_budget 3.5
if {[info exists ::env(SYSTEM_BUDGET_NS)]} {
  set system_budget $::env(SYSTEM_BUDGET_NS)
}
set ring_budget [expr {0.4 * 40.0}]
set scan_budget [expr {0.4 * 8.70}]

source $constraints_dir/l1d_ports.sdc

# Register ring crossings
# clk and ring_clk are asynchronous. The ring handshake (l1d_ring_sync and l1d_ring) passes
# through two-flop synchronizers with held payloads, so each crossing is bounded to one
# clk period instead of being timed between the clocks, and its hold check is dropped.
set_max_delay 8.70 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 8.70 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
