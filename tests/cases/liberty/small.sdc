# Small block for the Liberty check

# Clock
create_clock -name clk -period 10.0 [get_ports clk]
set_propagated_clock [get_clocks clk]

# Ports
# The model is written without derates, so none is set here either.
set_input_delay -clock clk 2.0 [get_ports {ld0_req_valid scan_in}]
set_output_delay -clock clk 2.0 [get_ports {ld0_rsp_valid scan_out}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {ld0_req_valid scan_in}]
set_load 0.010 [all_outputs]
