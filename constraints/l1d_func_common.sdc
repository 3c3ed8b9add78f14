# Balmhorn-L1D functional mode, both revisions

set constraints_dir [file dirname [info script]]

# Clocks
create_clock -name clk -period 8.70 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]

# Hold scan and the reset bypass off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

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

# Resets
# rst_n and ring_rst_n are asynchronous. With scan_mode held off, each reaches only its
# two-flop reset synchronizer, so it is bounded to one clk period and its hold check is
# dropped. Scan shift holds both resets inactive instead (constraints/l1d_shift.sdc).
set resets [get_ports {rst_n ring_rst_n}]
set_max_delay 8.70 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets
