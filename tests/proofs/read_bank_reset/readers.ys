# Read bank reader model

# Read the block with the macros, reset synchronizer and ring as cut points
read_verilog -formal -sv clock_gate_model.sv
read_verilog -sv rtl/l1d.sv rtl/l1d_array_ctrl.sv rtl/l1d_fill_buffer.sv rtl/l1d_load_pipe.sv rtl/l1d_race_tracker.sv rtl/l1d_read_bank.sv rtl/l1d_snoop.sv rtl/l1d_store_buffer.sv rtl/l1d_writeback_buffer.sv
read_verilog -sv -lib rtl/l1d_reset_sync.sv rtl/l1d_ring.sv rtl/l1d_ring_sync.sv rtl/l1d_sram_256x48.sv rtl/l1d_sram_256x64.sv rtl/l1d_sram_512x64.sv
hierarchy -check -top l1d
proc
cutpoint -blackbox
flatten

# Turn the clock gates into enables
formalff -declockgate

# Bring out the signals that the check reads
cd l1d
rename core_rst_n tap_core_rst_n
rename bank_capture tap_bank_capture
rename u_load_pipe0.respond tap_load0_respond
rename u_load_pipe0.c3_answer tap_load0_answer
rename u_load_pipe0.c3_vaddr tap_load0_vaddr
rename u_load_pipe1.respond tap_load1_respond
rename u_load_pipe1.c3_answer tap_load1_answer
rename u_load_pipe1.c3_vaddr tap_load1_vaddr
rename u_fill_buffer.wb_write tap_fill_wb_write
rename u_fill_buffer.seq_state tap_fill_seq_state
rename u_snoop.bank_capture tap_snoop_bank_capture
rename u_snoop.cd_shift tap_snoop_cd_shift
cd ..
expose l1d/tap_*

# Wrap the block in the check
read_verilog -formal -sv readers_check.sv
hierarchy -top readers_check
prep -flatten -top readers_check

# Leave unconnected inputs and don't-care values free in every cycle
setundef -undriven -anyseq
techmap
opt -fast
setundef -anyseq
