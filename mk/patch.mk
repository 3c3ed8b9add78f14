# Metal-only change of release 1.3

# The patch in eco/ is applied to a copy of every RTL and testbench file, and the
# frozen files stay as they are. The copy has its own design.json, which the
# metal levels' sign-off configurations name.
METAL_TOP := $(TOP)_metal
METAL_BUILD := build/$(METAL_TOP)
METAL_STAMPS := $(METAL_BUILD)/stamps
METAL_COPY := $(METAL_BUILD)/design
METAL_PATCH := eco/snoop_count.patch
METAL_PLUSARGS := +test=snoop_count
METAL_RTL_SOURCES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
METAL_BENCH_SOURCES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
METAL_RTL_FILES := $(addprefix $(METAL_COPY)/,$(METAL_RTL_SOURCES))
METAL_BENCH_FILES := $(addprefix $(METAL_COPY)/,$(METAL_BENCH_SOURCES))
METAL_CONFIG := signoff/$(METAL_TOP).toml

.PHONY: metal-design metal-synth metal-bench metal-bench-cross ci-metal-signoff

# Keep the level's stamps in its own folder, apart from the base's
metal_stamp = $(subst $(STAMPS)/,$(METAL_STAMPS)/,$(call content_stamp,$(1),$(2),$(3)))

# Patched copy
# METAL_DESIGN and METAL_SYNTH_NETLIST are set in mk/metal.mk, which is read first.
$(eval $(call metal_stamp,metal_design,design.json $(METAL_RTL_SOURCES) $(METAL_BENCH_SOURCES) $(METAL_PATCH) eco/metal_design.py,$(METAL_PLUSARGS)))

$(METAL_DESIGN) $(METAL_RTL_FILES) $(METAL_BENCH_FILES) &: $(METAL_STAMPS)/metal_design.sha256
	rm -rf $(METAL_COPY)
	mkdir -p $(METAL_COPY)
	cp --parents $(METAL_RTL_SOURCES) $(METAL_BENCH_SOURCES) $(METAL_COPY)
	patch -d $(METAL_COPY) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < $(METAL_PATCH)
	python3 eco/metal_design.py --design design.json --copy $(METAL_COPY) \
	  $(addprefix --plusargs ,$(METAL_PLUSARGS)) --out $(METAL_DESIGN)

metal-design: $(METAL_DESIGN)

# Synthesis, by the frozen design's script and settings (rule in tools/patch.mk)
METAL_SYNTH_DIR := $(METAL_BUILD)/synth

metal-synth: $(METAL_SYNTH_NETLIST)
	@echo "metal-synth: cells of $(SYNTH_DIR) and $(METAL_SYNTH_DIR)"
	@if [ -f $(SYNTH_DIR)/counts.txt ]; then \
	  join $(SYNTH_DIR)/counts.txt $(METAL_SYNTH_DIR)/counts.txt \
	    | awk '{ printf "  %-12s %8d %8d %+6d\n", $$1, $$2, $$3, $$3 - $$2 }'; \
	else echo "metal-synth: $(SYNTH_DIR)/counts.txt is missing, so nothing is compared"; fi

# Testbench runs in the simulator
METAL_BENCH_DIR := $(METAL_BUILD)/bench

# metal_file_list FILE, SOURCES
define metal_file_list
	@mkdir -p $(dir $(1))
	@{ echo "-D FUNCTIONAL"; \
	  for file in $(SRAM_MODELS); do echo $$file; done; \
	  for file in $(CELL_MODELS); do echo "-v $$file"; done; \
	  for file in $(2); do echo $$file; done; } > $(1)
endef

# metal_run NAME, FILE LIST, TOP, PLUSARGS, LOG
# Runs the testbench once and leaves the verdict in the shell's status: 0 for
# BENCH PASS, 1 for a failing run.
define metal_run
	echo "$(1): $(4)"; \
	$(call metal_bench_command,$(2),$(3),$(4)) < /dev/null > $(5) 2>&1; \
	if $(call bench_passed,$(5)); then status=0; else status=1; fi
endef

# Run every testbench run of the patched design on the patched RTL, and the
# counter test once more from a counter loaded 5 below saturation
metal-bench: $(METAL_DESIGN)
	$(call metal_file_list,$(METAL_BENCH_DIR)/patched.f,$(METAL_RTL_FILES) $(METAL_BENCH_FILES))
	$(call metal_file_list,$(METAL_BENCH_DIR)/preset.f,$(METAL_RTL_FILES) $(METAL_BENCH_FILES) eco/l1d_counter_preset_tb.sv)
	@python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
	  $(METAL_DESIGN) > $(METAL_BENCH_DIR)/runs.txt
	@failed=0; \
	while read -r plusargs; do \
	  log=$(METAL_BENCH_DIR)/$$(echo "$$plusargs" | tr -d '+' | tr ' =' '_-').log; \
	  $(call metal_run,metal-bench,$(METAL_BENCH_DIR)/patched.f,$(BENCH_TOP),$$plusargs,$$log); \
	  if [ $$status -eq 0 ]; then echo "metal-bench: $$plusargs passed"; \
	  else tail -5 $$log; echo "metal-bench: $$plusargs FAILED"; failed=$$((failed + 1)); fi; \
	done < $(METAL_BENCH_DIR)/runs.txt; \
	log=$(METAL_BENCH_DIR)/saturation.log; \
	$(call metal_run,metal-bench,$(METAL_BENCH_DIR)/preset.f,l1d_counter_preset_tb,+test=snoop_count +counter_start=fffffffb,$$log); \
	if [ $$status -eq 0 ] && grep -q "counter saturated at ffffffff" $$log; then \
	  echo "metal-bench: counter saturated and held"; \
	else tail -5 $$log; echo "metal-bench: saturation run FAILED"; failed=$$((failed + 1)); fi; \
	echo "$$(( $$(wc -l < $(METAL_BENCH_DIR)/runs.txt) + 1 - failed )) passed, $$failed failed"; \
	test $$failed -eq 0

# Each testbench must tell the two RTL versions apart: the patched testbench fails
# on the frozen RTL and the frozen testbench on the patched RTL, each on the
# snoop-hit counter. A run that passes, or fails on anything else, fails the target.
metal-bench-cross: $(METAL_DESIGN)
	$(call metal_file_list,$(METAL_BENCH_DIR)/frozen_rtl.f,$(METAL_RTL_SOURCES) $(METAL_BENCH_FILES))
	$(call metal_file_list,$(METAL_BENCH_DIR)/frozen_bench.f,$(METAL_RTL_FILES) $(METAL_BENCH_SOURCES))
	@failed=0; \
	for pair in frozen_rtl:+test=snoop_count frozen_bench:+test=ring; do \
	  list=$${pair%%:*}; plusargs=$${pair#*:}; \
	  log=$(METAL_BENCH_DIR)/$$list.log; \
	  $(call metal_run,metal-bench-cross $$list,$(METAL_BENCH_DIR)/$$list.f,$(BENCH_TOP),$$plusargs,$$log); \
	  if [ $$status -eq 0 ]; then \
	    echo "metal-bench-cross: $$list $$plusargs passed, so it cannot see the change"; failed=$$((failed + 1)); \
	  elif grep -q "^ERROR.*snoop-hit counter" $$log; then \
	    grep -m 2 "^ERROR.*snoop-hit counter" $$log; echo "metal-bench-cross: $$list failed on the counter"; \
	  else \
	    tail -5 $$log; echo "metal-bench-cross: $$list failed, but not on the counter"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$((2 - failed)) passed, $$failed failed"; \
	test $$failed -eq 0

# Continuous integration: the sign-off's source checks and testbench on the patched design
ci-metal-signoff: $(METAL_DESIGN)
	signoff run $(METAL_CONFIG) --only lock,design,bench -j $(THREADS) --out build/ci/metal-signoff

# Synthesis and simulator commands
-include tools/patch.mk
