# Balmhorn-L1D clocks and ports shared by both modes

# Uncertainty and derates
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# Core side: load pipes, store port and MMU
set core_inputs [get_ports -filter "direction == input" {ld0_* ld1_* st_* mmu_*}]
set core_outputs [get_ports -filter "direction == output" {ld0_* ld1_* st_* mmu_*}]
set_input_delay {*}$core_clock -max $core_budget $core_inputs
set_input_delay {*}$core_clock -min 0.0 $core_inputs
set_output_delay {*}$core_clock -max $core_budget $core_outputs
set_output_delay {*}$core_clock -min 0.0 $core_outputs

# AXI4 master and ACE snoop channels
set system_inputs [get_ports -filter "direction == input" {axi_* ace_*}]
set system_outputs [get_ports -filter "direction == output" {axi_* ace_*}]
set_input_delay {*}$core_clock -max $system_budget $system_inputs
set_input_delay {*}$core_clock -min 0.0 $system_inputs
set_output_delay {*}$core_clock -max $system_budget $system_outputs
set_output_delay {*}$core_clock -min 0.0 $system_outputs

# Register ring
set ring_inputs [get_ports {ring_shift ring_update ring_capture ring_in}]
set_input_delay {*}$ring_clock -max $ring_budget $ring_inputs
set_input_delay {*}$ring_clock -min 0.0 $ring_inputs
set_output_delay {*}$ring_clock -max $ring_budget [get_ports ring_out]
set_output_delay {*}$ring_clock -min 0.0 [get_ports ring_out]

# Scan
set scan_inputs [get_ports {scan_en scan_mode scan_in[*]}]
set_input_delay {*}$core_clock -max $scan_budget $scan_inputs
set_input_delay {*}$core_clock -min 0.0 $scan_inputs
set_output_delay {*}$core_clock -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {scan_out[*]}]
