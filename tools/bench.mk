# Simulator command lines of the testbench runs outside sign-off

# Random start: two-state, every register of l1d drawn at random from the seed ($(1)),
# on the sources of the list $(2)
bench_random_start_command = poppy sim -f $(2) --top $(BENCH_TOP) --threads 4 \
  --seed $(1) --two-state=random:$(1) --two-state-module l1d +test=resets +seed=$(1) \
  +period_ns=$(BENCH_PERIOD_NS)

# Four-state run from X
bench_xcheck_command = poppy sim -f $(BENCH_DIR)/files.f --top $(BENCH_TOP) --threads 4 \
  --seed 1 +test=xcheck +period_ns=$(BENCH_PERIOD_NS)
