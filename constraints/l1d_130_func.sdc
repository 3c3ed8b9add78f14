# Balmhorn-L1D functional mode, 130 MHz speed grade

set constraints_dir [file dirname [info script]]
set clk_period 7.69

# Clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]

# Hold scan and the reset bypass off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# Port budgets
# The top level runs at the same clock, so each interface keeps its share of the period
# from the final budgets: 50% on the core side, 54.6% on AXI4 and ACE.
set core_budget 3.85
set system_budget 4.20
set ring_budget [expr {0.4 * 40.0}]
set scan_budget [expr {0.4 * $clk_period}]

source $constraints_dir/l1d_ports.sdc

# Register ring crossings
# clk and ring_clk are asynchronous. The ring handshake (l1d_ring_sync and l1d_ring) passes
# through two-flop synchronizers with held payloads, so each crossing is bounded to one
# clk period instead of being timed between the clocks, and its hold check is dropped.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Resets
# rst_n and ring_rst_n are asynchronous. With scan_mode held off, each reaches only its
# two-flop reset synchronizer, so it is bounded to one clk period and its hold check is
# dropped. Scan shift holds both resets inactive instead (constraints/l1d_shift.sdc).
set resets [get_ports {rst_n ring_rst_n}]
set_max_delay $clk_period -ignore_clock_latency -from $resets
set_false_path -hold -from $resets
