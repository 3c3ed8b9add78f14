# Simulator command line of the scan shift simulation

# Run the testbench in four states from X, with every timing block left out.
# The scan shift script replaces {run} with the path of its argument file.
scan_shift_command = $(PIN) poppy sim -f {run} --top scan_shift_tb --threads $(THREADS) \
  -nospecify --timescale 1ns/1ps
