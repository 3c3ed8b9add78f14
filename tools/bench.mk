# Simulator command lines of the testbench runs outside sign-off

# Random start: two-state, every register of l1d drawn at random from the seed ($(1)),
# on the sources of the list $(2)
bench_random_start_command = poppy sim -f $(2) --top $(BENCH_TOP) --threads 4 \
  --seed $(1) --two-state=random:$(1) --two-state-module l1d +test=resets +seed=$(1) \
  +period_ns=$(BENCH_PERIOD_NS)

# Four-state run from X
bench_xcheck_command = poppy sim -f $(BENCH_DIR)/files.f --top $(BENCH_TOP) --threads 4 \
  --seed 1 +test=xcheck +period_ns=$(BENCH_PERIOD_NS)

# Test $(4) of the extra bench with $(2) fill entries and seed $(3), on the list $(1)
bench_fill_order_command = $(PIN) poppy sim -f $(1) -D FILL_ENTRIES=$(2) --top l1d_extra_tb --threads 4 \
  --timescale 1ns/1ps --seed $(3) +test=$(4) +seed=$(3) +period_ns=$(BENCH_PERIOD_NS)
