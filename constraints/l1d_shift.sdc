# Balmhorn-L1D scan shift mode

set constraints_dir [file dirname [info script]]

# Clocks
# Both clocks come from the same tester edge in shift, so paths between them are timed.
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]

# Hold scan shift and the reset bypass on
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# Hold both resets inactive
# The scan shift procedure keeps rst_n and ring_rst_n high for the whole shift, so no
# reset edge reaches the registers through the scan_mode bypass.
set_case_analysis 1 [get_ports {rst_n ring_rst_n}]

# Port budgets
set core_budget [expr {0.4 * 40.0}]
set system_budget [expr {0.4 * 40.0}]
set ring_budget [expr {0.4 * 40.0}]
set scan_budget [expr {0.4 * 40.0}]

source $constraints_dir/l1d_ports.sdc
