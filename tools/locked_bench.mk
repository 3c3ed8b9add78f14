# Simulator command line of the locked testbench runs

# locked_bench_command FILE LIST, TOP, PLUSARGS, PERIOD
locked_bench_command = $(PIN) poppy sim -f $(1) --top $(2) --threads $(THREADS) --seed 1 $(3) +period_ns=$(4)
