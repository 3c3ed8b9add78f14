# Locked testbench with W beats before AW

# The locked testbench fails a W beat that comes before its AW transfer, which AXI4
# allows and the write-back buffer does. A copy of the level's testbench gets
# tests/locked_bench/w_before_aw.patch, which joins such beats to the next AW transfer
# in order, and runs on the level's RTL with every other check unchanged. The level's
# design file is the one that its sign-off configuration gives in [vars].
LOCKED_BENCH_DESIGN := $(shell sed -n 's/^design = "\([^$$"]*\)"$$/\1/p' $(CONFIG) 2>/dev/null)
# Give LOCKED_BENCH_PATCH= to run the copy unpatched.
LOCKED_BENCH_PATCH := tests/locked_bench/w_before_aw.patch
LOCKED_BENCH_DIR := $(WORK)/locked_bench

.PHONY: bench-w-first

# design_list KEYS
# Prints the list that KEYS name in the level's design file, one entry a line.
design_list = python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))$(1)))' $(LOCKED_BENCH_DESIGN)

# Copy, patch and run the level's testbench
bench-w-first: $(LOCKED_BENCH_DESIGN) $(LOCKED_BENCH_PATCH)
	@test -n "$(LOCKED_BENCH_DESIGN)" || { echo "bench-w-first: $(CONFIG) names no design file"; exit 1; }
	$(if $(value locked_bench_command),,@echo "bench-w-first: no simulator command line"; exit 1)
	rm -rf $(LOCKED_BENCH_DIR)
	mkdir -p $(LOCKED_BENCH_DIR)/tb

# Copy and patch the testbench
	cp $$($(call design_list,["bench"]["files"])) $(LOCKED_BENCH_DIR)/tb/
	$(if $(LOCKED_BENCH_PATCH),patch -d $(LOCKED_BENCH_DIR) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch \
	  < $(LOCKED_BENCH_PATCH),@echo "bench-w-first: testbench left unpatched")

# List the sources and the runs
	@{ echo "-D FUNCTIONAL"; \
	  for file in $(SRAM_MODELS); do echo $$file; done; \
	  for file in $(CELL_MODELS); do echo "-v $$file"; done; \
	  $(call design_list,["files"]); \
	  for file in $$($(call design_list,["bench"]["files"])); do echo $(LOCKED_BENCH_DIR)/tb/$$(basename $$file); done; \
	} > $(LOCKED_BENCH_DIR)/files.f
	@$(call design_list,["bench"]["plusargs"]) > $(LOCKED_BENCH_DIR)/runs.txt

# Run each entry of the plusargs at the level's clock period
	@top=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' $(LOCKED_BENCH_DESIGN)); \
	period=$$(python3 -c 'import json, sys; print([clock["period_ns"] for clock in json.load(open(sys.argv[1]))["clocks"] if clock["port"] == "clk"][0])' \
	  $(LOCKED_BENCH_DESIGN)); \
	runs=$$(wc -l < $(LOCKED_BENCH_DIR)/runs.txt); \
	echo "bench-w-first: $(LEVEL), $$runs runs of $$top at $$period ns from $(LOCKED_BENCH_DESIGN)"; \
	failed=0; count=0; begin=$$(date +%s); \
	while read -r plusargs; do \
	  count=$$((count + 1)); start=$$(date +%s); \
	  log=$(LOCKED_BENCH_DIR)/$$(echo "$$plusargs" | tr -d '+' | tr ' =' '_-').log; \
	  echo "bench-w-first: run $$count of $$runs, $$plusargs"; \
	  $(call locked_bench_command,$(LOCKED_BENCH_DIR)/files.f,$$top,$$plusargs,$$period) < /dev/null > $$log 2>&1; \
	  if $(call bench_passed,$$log); then \
	    echo "bench-w-first: $$plusargs passed in $$(( $$(date +%s) - start )) s"; \
	  else \
	    grep -m 3 "^ERROR" $$log || tail -5 $$log; \
	    echo "bench-w-first: $$plusargs FAILED in $$(( $$(date +%s) - start )) s ($$log)"; \
	    failed=$$((failed + 1)); \
	  fi; \
	done < $(LOCKED_BENCH_DIR)/runs.txt; \
	echo "bench-w-first: $(LEVEL), $$((runs - failed)) passed, $$failed failed in $$(( $$(date +%s) - begin )) s"; \
	test $$failed -eq 0 -a $$runs -gt 0


# Stand-in sign-off of the checks that the locked testbench's runs feed. The design file
# is the level's own with the bench files replaced by patched copies; the sign-off's
# verdict stays with the level's own configuration and signoff/pending.
STANDIN_DIR := $(WORK)/standin
STANDIN_DESIGN := $(STANDIN_DIR)/design.json
STANDIN_CHECKS ?= bench,coverage,power,ir,goals
STANDIN_OUT ?= $(BUILD)/signoff-standin

.PHONY: standin-design standin-signoff

standin-design: $(LOCKED_BENCH_DESIGN) $(LOCKED_BENCH_PATCH)
	@test -n "$(LOCKED_BENCH_DESIGN)" || { echo "standin-design: $(CONFIG) names no design file"; exit 1; }
	rm -rf $(STANDIN_DIR)
	mkdir -p $(STANDIN_DIR)/tb
	cp $$($(call design_list,["bench"]["files"])) $(STANDIN_DIR)/tb/
	patch -d $(STANDIN_DIR) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < $(LOCKED_BENCH_PATCH)
	python3 -c 'import json, os, sys; design = json.load(open(sys.argv[1])); \
	  design["bench"]["files"] = [os.path.join(sys.argv[2], "tb", os.path.basename(f)) for f in design["bench"]["files"]]; \
	  json.dump(design, open(sys.argv[3], "w"), indent=2)' $(LOCKED_BENCH_DESIGN) $(STANDIN_DIR) $(STANDIN_DESIGN)
	@echo "standin-design: $(STANDIN_DESIGN) names the patched testbench"

standin-signoff: standin-design
	signoff run $(CONFIG) -D design=$(STANDIN_DESIGN) --only $(STANDIN_CHECKS) -j $(SIGNOFF_JOBS) \
	  --out $(STANDIN_OUT)

# Stand-in of the own check random_start: the same seeds on the patched copy of the
# testbench, with every other source of the level's list
W_FIRST_DIR := $(WORK)/random_start_w_first

.PHONY: random-start-w-first

$(W_FIRST_DIR)/files.f: $(BENCH_DIR)/files.f $(LOCKED_BENCH_PATCH)
	rm -rf $(W_FIRST_DIR)
	mkdir -p $(W_FIRST_DIR)/tb
	cp $(BENCH_SOURCES) $(W_FIRST_DIR)/tb/
	patch -d $(W_FIRST_DIR) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < $(LOCKED_BENCH_PATCH)
	python3 -c 'import os, sys; bench = set(sys.argv[3:]); lines = open(sys.argv[1]).read().splitlines(); \
	  assert bench <= set(lines), "bench sources missing from the list"; \
	  lines = [os.path.join(sys.argv[2], "tb", os.path.basename(line)) if line in bench else line for line in lines]; \
	  open(sys.argv[2] + "/files.f", "w").write("\n".join(lines) + "\n")' $< $(W_FIRST_DIR) $(BENCH_SOURCES)
	@echo "random-start-w-first: $@ lists the patched testbench"

random-start-w-first: $(W_FIRST_DIR)/files.f
	@$(call random_start_seeds,$(W_FIRST_DIR)/files.f)

# Simulator command line
-include tools/locked_bench.mk
