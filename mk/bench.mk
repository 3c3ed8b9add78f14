# Testbench runs outside sign-off

BENCH_DIR := $(WORK)/bench
BENCH_TOP := l1d_tb
BENCH_SOURCES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
BENCH_PERIOD_NS := 8.70
ifeq ($(LEVEL),$(SPEED_LEVEL))
BENCH_SOURCES := $(addprefix $(SPEED_COPY)/,$(BENCH_SOURCES))
BENCH_PERIOD_NS := 7.69
endif
ifeq ($(LEVEL),$(DUAL_LEVEL))
BENCH_SOURCES := $(addprefix $(DUAL_COPY)/,$(BENCH_SOURCES))
endif
ifeq ($(LEVEL),$(SIZE_LEVEL))
BENCH_SOURCES := $(addprefix $(SIZE_COPY)/,$(BENCH_SOURCES))
endif
RANDOM_START_SEEDS := 1 2 3
SRAM_MODELS := $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/verilog/$(sram).v)
CELL_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

.PHONY: random-start xcheck fill-order

# List the sources once for every simulation outside sign-off
$(BENCH_DIR)/files.f: $(DESIGN_FILE) FORCE
	mkdir -p $(BENCH_DIR)
	{ echo "-D FUNCTIONAL"; \
	  for file in $(SRAM_MODELS); do echo $$file; done; \
	  for file in $(CELL_MODELS); do echo "-v $$file"; done; \
	  for file in $(RTL_FILES) $(BENCH_SOURCES); do echo $$file; done; } > $@

# A run passes on BENCH PASS with no failure line in its log
bench_passed = grep -q '^BENCH PASS' $(1) && ! grep -q 'BENCH FAIL' $(1)

# Run the reset test from random start states of the block, every seed on the sources of
# the list $(1) with its logs beside it; a seed that fails fails the own check random_start,
# which signoff/pending may list
random_start_seeds = ( failed=0; for seed in $(RANDOM_START_SEEDS); do \
	  echo "random-start: seed $$seed"; \
	  log=$(dir $(1))random_start_$$seed.log; \
	  $(call bench_random_start_command,$$seed,$(1)) > $$log 2>&1; \
	  if $(call bench_passed,$$log); then echo "random-start: seed $$seed passed"; \
	  else grep -m 3 "^ERROR" $$log || tail -5 $$log; echo "random-start: seed $$seed failed ($$log)"; failed=$$((failed + 1)); fi; \
	done; echo "random-start: $$failed of $(words $(RANDOM_START_SEEDS)) seeds failed"; test $$failed -eq 0 )

random-start: $(BENCH_DIR)/files.f
	$(call own_check,random_start,$(call random_start_seeds,$(BENCH_DIR)/files.f))

# Run short traffic in four states and fail on an unknown control output
xcheck: $(BENCH_DIR)/files.f
	@echo "xcheck: four-state run of test=xcheck"
	@$(bench_xcheck_command) > $(BENCH_DIR)/xcheck.log 2>&1; \
	if $(call bench_passed,$(BENCH_DIR)/xcheck.log); then echo "xcheck: passed"; \
	else tail -20 $(BENCH_DIR)/xcheck.log; echo "xcheck: failed"; exit 1; fi

# Run the extra bench's fill order tests at fill entry counts that no level builds
# The sign-off's extra bench runs them only at the level's own count. fill_order runs at five and
# six entries, ar_rate (the same loads with ARREADY in one cycle of 144) at four, five and six.
FILL_ORDER_RUNS := fill_order:5 fill_order:6 ar_rate:4 ar_rate:5 ar_rate:6
FILL_ORDER_SEEDS := 1 2 3
EXTRA_BENCH := tests/extra_bench/l1d_extra_tb.sv

$(BENCH_DIR)/extra_files.f: $(BENCH_DIR)/files.f $(EXTRA_BENCH)
	{ grep -v -x $(foreach file,$(BENCH_SOURCES),-e $(file)) $<; echo $(EXTRA_BENCH); } > $@

fill-order: $(BENCH_DIR)/extra_files.f
	$(call own_check,$(CHECK_PREFIX)fill_order,( failed=0; \
	  for run in $(FILL_ORDER_RUNS); do name=$${run%:*}; entries=$${run#*:}; \
	  for seed in $(FILL_ORDER_SEEDS); do \
	    log=$(BENCH_DIR)/$${name}_$${entries}_$$seed.log; \
	    $(call bench_fill_order_command,$<,$$entries,$$seed,$$name) > $$log 2>&1; \
	    if $(call bench_passed,$$log); then \
	      echo "fill-order: $$name, $$entries entries, seed $$seed passed: $$(grep -m 1 'loads accepted, .* bound' $$log)"; \
	    else grep -m 3 "^ERROR" $$log || tail -5 $$log; \
	      echo "fill-order: $$name, $$entries entries, seed $$seed failed ($$log)"; failed=$$((failed + 1)); fi; \
	  done; done; echo "fill-order: $$failed runs failed"; test $$failed -eq 0 ))
