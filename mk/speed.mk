# 130 MHz speed grade

# The level is laid out from synthesis at 7.69 ns, from its own copy of the RTL,
# reference model, testbench and pipeline model, to which both patches in eco/ are
# applied in turn. Its rules are the base's, run by a second make with LEVEL set
# (flow/settings_130.mk holds its settings); the targets below call that make.
SPEED_BUILD := build/$(SPEED_LEVEL)
SPEED_STAMPS := $(SPEED_BUILD)/stamps
SPEED_DESIGN := $(SPEED_BUILD)/design.json
SPEED_PATCHES := eco/snoop_count.patch eco/snoop_split.patch
SPEED_PLUSARGS := +test=snoop_count +test=snoop_hold
SPEED_PERIOD := 7.69
SPEED_SOURCES := $(METAL_RTL_SOURCES) $(METAL_BENCH_SOURCES) model/l1d_pipeline.m model/l1d_messages.m model/README.rst
SPEED_CONFIG := signoff/$(SPEED_LEVEL).toml
SPEED_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) LEVEL=$(SPEED_LEVEL)

.PHONY: speed-design speed-model speed-model-faults speed-bench-cross ci-speed-signoff

# Keep the level's stamps in its own folder
speed_stamp = $(subst $(STAMPS)/,$(SPEED_STAMPS)/,$(call content_stamp,$(1),$(2),$(3)))

# Patched copy
$(eval $(call speed_stamp,speed_design,design.json $(SPEED_SOURCES) $(SPEED_PATCHES) eco/metal_design.py,\
  $(SPEED_PLUSARGS) $(SPEED_PERIOD)))

$(SPEED_DESIGN) $(addprefix $(SPEED_COPY)/,$(SPEED_SOURCES)) &: $(SPEED_STAMPS)/speed_design.sha256
	rm -rf $(SPEED_COPY)
	mkdir -p $(SPEED_COPY)
	cp --parents $(SPEED_SOURCES) $(SPEED_COPY)
	for patch in $(SPEED_PATCHES); do \
	  echo "speed-design: $$patch"; \
	  patch -d $(SPEED_COPY) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	python3 eco/metal_design.py --design design.json --copy $(SPEED_COPY) \
	  $(addprefix --plusargs ,$(SPEED_PLUSARGS)) --clock clk=$(SPEED_PERIOD) \
	  --sdc constraints/$(SPEED_LEVEL)_func.sdc --out $(SPEED_DESIGN)

speed-design: $(SPEED_DESIGN)

# Check the copy's pipeline model, with the split stages
# Faults 11 and 12 of the split model shorten the snoop's hold by S3 and by S4.
SPEED_MODEL = $(MAKE) --no-print-directory -f mk/model.mk MODEL_DIR=$(abspath $(SPEED_COPY))/model \
  MODEL_BUILD=$(abspath $(SPEED_BUILD))/model MODEL_FAULTS_l1d_pipeline="1 2 3 4 5 6 7 8 9 11 12"

speed-model: $(SPEED_DESIGN)
	$(SPEED_MODEL) model

speed-model-faults: $(SPEED_DESIGN)
	$(SPEED_MODEL) model-faults

# Steps of the level, each run by the level's make
# A step that its make marks open keeps the mark under this make's name for it.
SPEED_STEPS := signoff-run signoff-floorplan signoff-cell-count signoff-route-overflow signoff-clock-tree \
  scan-shift gate-xcheck pin-order fill-order

$(addprefix $(SPEED_LEVEL)-,$(SPEED_STEPS) synth place route final gds layout-picture route-pictures): $(SPEED_LEVEL)-%: FORCE
	@rm -f $(OPEN_DIR)/$*
	@$(SPEED_MAKE) $*
	@if [ -f $(OPEN_DIR)/$* ]; then mkdir -p $(OPEN_DIR); mv -f $(OPEN_DIR)/$* $(OPEN_DIR)/$@; fi

SPEED_SIGNOFF_STEPS := $(addprefix $(SPEED_LEVEL)-,$(SPEED_STEPS)) speed-bench-cross \
  handoff-$(SPEED_LEVEL) handoff-check-$(SPEED_LEVEL)

# Continuous integration: the sign-off's source checks and testbench on the level's copy
ci-speed-signoff: $(SPEED_DESIGN)
	signoff run $(SPEED_CONFIG) --only lock,design,bench -j $(THREADS) --out build/ci/speed-signoff

# Own checks of the level, run by its make
.PHONY: pin-order gate-xcheck

# The speed grade takes the ECO revision's pin-order file, and the dual-core derivative
# its own, with its own pin layers
pin-order: $(FINAL_DEF)
	$(call own_check,$(LEVEL)_pin_order,python3 scripts/check_pin_order.py --def $(FINAL_DEF) \
	  --order $(PIN_ORDER) --settings $(if $(filter $(DUAL_LEVEL),$(LEVEL)),flow/settings_dual.mk,$(if $(filter $(SIZE_LEVEL),$(LEVEL)),flow/settings_32k.mk,flow/settings.mk)))

# Run the four-state traffic of the level's testbench on its routed netlist
gate-xcheck: $(FINAL_NETLIST) $(DESIGN_FILE)
	@mkdir -p $(BENCH_DIR)/gate_xcheck
	@{ echo "-D FUNCTIONAL"; \
	  for file in $(SRAM_MODELS); do echo $$file; done; \
	  for file in $(CELL_MODELS); do echo "-v $$file"; done; \
	  echo $(FINAL_NETLIST); \
	  for file in $(BENCH_SOURCES); do echo $$file; done; \
	} > $(BENCH_DIR)/gate_xcheck/files.f
	@echo "gate-xcheck: four-state run of test=xcheck on $(FINAL_NETLIST)"
	$(call own_check,$(LEVEL)_xcheck,{ $(call bench_gate_xcheck_command,$(BENCH_DIR)/gate_xcheck/files.f) \
	  > $(BENCH_DIR)/gate_xcheck/xcheck.log 2>&1; if $(call bench_passed,$(BENCH_DIR)/gate_xcheck/xcheck.log); \
	  then echo "gate-xcheck: passed"; else tail -20 $(BENCH_DIR)/gate_xcheck/xcheck.log; echo "gate-xcheck: failed"; false; fi; })

# The patched testbench must tell the split apart: run on the copy with the counter
# change alone, it must fail, and on CR timing. A run that passes, or fails on
# anything else, fails the target.
SPEED_CROSS_DIR := $(SPEED_BUILD)/bench-cross

speed-bench-cross: $(SPEED_DESIGN) $(METAL_DESIGN)
	$(call metal_file_list,$(SPEED_CROSS_DIR)/unsplit.f,$(METAL_RTL_FILES) $(addprefix $(SPEED_COPY)/,$(METAL_BENCH_SOURCES)))
	@failed=0; \
	for plusargs in +test=workload +test=snoop_hold; do \
	  log=$(SPEED_CROSS_DIR)/unsplit_$$(echo $$plusargs | tr -d '+' | tr '=' '-').log; \
	  $(call metal_run,speed-bench-cross unsplit,$(SPEED_CROSS_DIR)/unsplit.f,$(BENCH_TOP),$$plusargs,$$log); \
	  if [ $$status -eq 0 ]; then \
	    echo "speed-bench-cross: $$plusargs passed on the unsplit RTL, so it cannot see the split"; failed=$$((failed + 1)); \
	  elif grep -q "^ERROR.* CR [0-9]* cycles after the AC transfer" $$log; then \
	    grep -m 1 "^ERROR.* CR [0-9]* cycles after the AC transfer" $$log; \
	    echo "speed-bench-cross: $$plusargs failed on the unsplit RTL, on CR timing"; \
	  else \
	    tail -5 $$log; echo "speed-bench-cross: $$plusargs failed on the unsplit RTL, but not on CR timing"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$((2 - failed)) passed, $$failed failed"; \
	test $$failed -eq 0
