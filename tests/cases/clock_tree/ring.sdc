# Ring clock of the register ring alone
create_clock -name ring_clk -period 40 [get_ports ring_clk]
set_input_delay 4 -clock ring_clk [delete_from_list [all_inputs] [get_ports ring_clk]]
set_output_delay 4 -clock ring_clk [all_outputs]
