# ReadOnce keeps the line: a functional change on all layers

# The level is made from the routed layout of l1d_eco_metal by a netlist edit
# (flow/readonce.tcl). Its design is a copy of the RTL, reference model, testbench
# and protocol models, to which the counter patch and then eco/readonce.patch are
# applied. The frozen files and the six earlier levels' copies stay as they are.
READONCE_LEVEL := $(TOP)_eco_readonce
READONCE_BUILD := build/$(READONCE_LEVEL)
READONCE_STAMPS := $(READONCE_BUILD)/stamps
READONCE_COPY := $(READONCE_BUILD)/design
READONCE_DESIGN := $(READONCE_BUILD)/design.json
READONCE_PATCHES := eco/snoop_count.patch eco/readonce.patch
# Sign-off takes at most twelve runs, so the ReadOnce cases, the workload and the
# replacement test are parts of one run (+test=readonce).
READONCE_PLUSARGS := +test=snoop_count +test=readonce
READONCE_SOURCES := $(METAL_RTL_SOURCES) $(METAL_BENCH_SOURCES) model/l1d_pipeline.m model/l1d_messages.m model/README.rst
READONCE_RTL_FILES := $(addprefix $(READONCE_COPY)/,$(METAL_RTL_SOURCES))
READONCE_BENCH_FILES := $(addprefix $(READONCE_COPY)/,$(METAL_BENCH_SOURCES))
READONCE_CONFIG := signoff/$(READONCE_LEVEL).toml
READONCE_SYNTH_DIR := $(READONCE_BUILD)/synth
READONCE_SYNTH_NETLIST := $(READONCE_SYNTH_DIR)/$(TOP).v

.PHONY: readonce-design readonce-synth ci-readonce-signoff

# Keep the level's stamps in its own folder
readonce_stamp = $(subst $(STAMPS)/,$(READONCE_STAMPS)/,$(call content_stamp,$(1),$(2),$(3)))

# Patched copy
$(eval $(call readonce_stamp,readonce_design,design.json $(READONCE_SOURCES) $(READONCE_PATCHES) eco/metal_design.py,\
  $(READONCE_PLUSARGS)))

$(READONCE_DESIGN) $(addprefix $(READONCE_COPY)/,$(READONCE_SOURCES)) &: $(READONCE_STAMPS)/readonce_design.sha256
	rm -rf $(READONCE_COPY)
	mkdir -p $(READONCE_COPY)
	cp --parents $(READONCE_SOURCES) $(READONCE_COPY)
	for patch in $(READONCE_PATCHES); do \
	  echo "readonce-design: $$patch"; \
	  patch -d $(READONCE_COPY) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	python3 eco/metal_design.py --design design.json --copy $(READONCE_COPY) \
	  $(addprefix --plusargs ,$(READONCE_PLUSARGS)) --out $(READONCE_DESIGN)

readonce-design: $(READONCE_DESIGN)

# Synthesis, by the frozen design's script and settings (rule in tools/patch.mk)
readonce-synth: $(READONCE_SYNTH_NETLIST)
	@echo "readonce-synth: cells of $(METAL_SYNTH_DIR) and $(READONCE_SYNTH_DIR)"
	@if [ -f $(METAL_SYNTH_DIR)/counts.txt ]; then \
	  join $(METAL_SYNTH_DIR)/counts.txt $(READONCE_SYNTH_DIR)/counts.txt \
	    | awk '{ printf "  %-12s %8d %8d %+6d\n", $$1, $$2, $$3, $$3 - $$2 }'; \
	else echo "readonce-synth: $(METAL_SYNTH_DIR)/counts.txt is missing, so nothing is compared"; fi

# Continuous integration: the sign-off's source checks and testbench on the level's copy
ci-readonce-signoff: $(READONCE_DESIGN)
	signoff run $(READONCE_CONFIG) --only lock,design,bench -j $(THREADS) --out build/ci/readonce-signoff

# The ECO stage
# The table names each register whose next state changes and the term that its D pin
# (or, for the readers of make_invalid, the register's output) takes (doc/plan.rst,
# "ReadOnce keeps the line").
READONCE_START := build/$(TOP)_eco_metal
READONCE_EDITS := eco/readonce_edits.tsv
READONCE_FINAL_DB := $(READONCE_BUILD)/6_final.odb
READONCE_FINAL_DEF := $(READONCE_BUILD)/6_final.def
READONCE_FINAL_NETLIST := $(READONCE_BUILD)/6_final.v
READONCE_FINAL_GDS := $(READONCE_BUILD)/6_final.gds
READONCE_LOGS := $(READONCE_BUILD)/logs
READONCE_REPORTS := $(READONCE_BUILD)/reports
READONCE_SIGNOFF_DIR := build/signoff/$(READONCE_LEVEL)

.PHONY: readonce $(READONCE_LEVEL)-signoff-run $(READONCE_LEVEL)-disturbance $(READONCE_LEVEL)-clock-wires \
  $(READONCE_LEVEL)-clock-tree $(READONCE_LEVEL)-scan-shift $(READONCE_LEVEL)-xcheck $(READONCE_LEVEL)-pin-order

readonce: $(READONCE_FINAL_DEF) $(READONCE_FINAL_GDS)

$(eval $(call readonce_stamp,readonce_stage,$(READONCE_START)/6_final.odb flow/readonce.tcl $(READONCE_EDITS) \
  $(ECO_SCRIPTS) $(ECO_SDC_FILES),$$$$(ROUTE_KIT) $$$$(REPAIR_SETTINGS) $$$$(ROUTE_SETTINGS) $$$$(RCX_RULES) \
  $$$$(FINISH_SETTINGS) $(ECO_SETTINGS)))
$(eval $(call readonce_stamp,readonce_gds,$(READONCE_FINAL_DEF) flow/gds.py,$$$$(KLAYOUT_TECH) $$$$(TECH_LEF) \
  $$$$(CELL_LEF) $$$$(SRAM_LEFS) $$$$(CELL_GDS)))

$(READONCE_FINAL_DB) $(READONCE_FINAL_DEF) $(READONCE_FINAL_NETLIST) $(READONCE_BUILD)/6_final.sdc &: \
  $(READONCE_STAMPS)/readonce_stage.sha256
	@mkdir -p $(READONCE_LOGS)
	@echo "readonce: $(READONCE_LEVEL) on $(READONCE_START)"
	@{ env IN_DB=$(READONCE_START)/6_final.odb OUT_DB=$(READONCE_FINAL_DB) OUT_DEF=$(READONCE_FINAL_DEF) \
	   OUT_NETLIST=$(READONCE_FINAL_NETLIST) OUT_SDC=$(READONCE_BUILD)/6_final.sdc SDC_FILE=$(ECO_FUNC_SDC) \
	   READONCE_EDITS=$(READONCE_EDITS) REPORTS_DIR=$(READONCE_REPORTS) \
	   timeout $(ROUTE_TIME_LIMIT) $(PNR) flow/readonce.tcl; echo $$? > $(READONCE_LOGS)/readonce.status; } \
	  2>&1 | tee $(READONCE_LOGS)/readonce.log | grep --line-buffered '^\[[0-9:]*\]'; \
	  status=$$(cat $(READONCE_LOGS)/readonce.status); \
	  if [ "$$status" != 0 ]; then tail -20 $(READONCE_LOGS)/readonce.log; rm -f $(READONCE_FINAL_DB); exit 1; fi

$(READONCE_FINAL_GDS): $(READONCE_STAMPS)/readonce_gds.sha256
	@echo "readonce: gds"
	$(PIN) $(PYTHON_EXE) flow/gds.py --def $(READONCE_FINAL_DEF) --lyt $(KLAYOUT_TECH) \
	  --lef $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) --cells $(CELL_GDS) --top $(TOP) --out $@.part \
	  > $(READONCE_LOGS)/gds.log 2>&1 || { tail -20 $(READONCE_LOGS)/gds.log; exit 1; }
	@grep '^gds:' $(READONCE_LOGS)/gds.log
	mv -f $@.part $@

# Sign-off and own checks
# The own checks hold the level to its start: the disturbance, every clock wire and
# sink, the scan chains, the pin order, and the four-state bench on the routed netlist.
$(READONCE_LEVEL)-signoff-run: $(READONCE_FINAL_DEF) $(READONCE_FINAL_GDS) $(READONCE_SYNTH_NETLIST) $(READONCE_DESIGN) \
  $(READONCE_START)/6_final.def
	signoff run $(READONCE_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

$(READONCE_LEVEL)-disturbance: $(READONCE_FINAL_DEF) $(READONCE_START)/6_final.def
	$(call own_check,$(READONCE_LEVEL)_disturbance,python3 scripts/check_disturbance.py \
	  --base $(READONCE_START)/6_final.def --eco $(READONCE_FINAL_DEF))

$(READONCE_LEVEL)-clock-wires: $(READONCE_FINAL_DEF) $(READONCE_START)/6_final.def
	$(call own_check,$(READONCE_LEVEL)_clock_wires,python3 scripts/check_clock_wires.py \
	  --base $(READONCE_START)/6_final.def --eco $(READONCE_FINAL_DEF))

$(READONCE_LEVEL)-clock-tree: $(READONCE_FINAL_DEF)
	@test -f $(READONCE_START)/reports/clock_arrivals.txt || \
	  { echo "$@: no arrivals of the start in $(READONCE_START)/reports"; exit 2; }
	$(call own_check,$(READONCE_LEVEL)_clock_tree,python3 scripts/check_clock_tree.py --def $(READONCE_FINAL_DEF) \
	  --spef slow=$(READONCE_SIGNOFF_DIR)/parasitics/slow_1p08V_125C.spef \
	  --spef fast=$(READONCE_SIGNOFF_DIR)/parasitics/fast_1p32V_m40C.spef \
	  --mode func=$(ECO_FUNC_SDC) --mode shift=$(SHIFT_SDC) \
	  --save $(READONCE_REPORTS)/clock_arrivals.txt --against $(READONCE_START)/reports/clock_arrivals.txt)

$(READONCE_LEVEL)-scan-shift: $(READONCE_FINAL_NETLIST) $$(SCAN_CHAIN_FILE) $$(SCAN_CELL_MODELS)
	$(call own_check,$(READONCE_LEVEL)_scan_shift,$(SCAN_SHIFT) --netlist $(READONCE_FINAL_NETLIST) \
	  --work $(SCAN_SIM_DIR)/$(READONCE_LEVEL))

$(READONCE_LEVEL)-pin-order: $(READONCE_FINAL_DEF)
	$(call own_check,$(READONCE_LEVEL)_pin_order,python3 scripts/check_pin_order.py --def $(READONCE_FINAL_DEF) \
	  --order $(ECO_PIN_ORDER) --settings flow/settings.mk)

$(READONCE_LEVEL)-xcheck: $(READONCE_FINAL_NETLIST) $(READONCE_DESIGN)
	@mkdir -p $(READONCE_BUILD)/bench/xcheck
	@{ echo "-D FUNCTIONAL"; \
	  for file in $(SRAM_MODELS); do echo $$file; done; \
	  for file in $(CELL_MODELS); do echo "-v $$file"; done; \
	  echo $(READONCE_FINAL_NETLIST); \
	  for file in $(READONCE_BENCH_FILES); do echo $$file; done; \
	} > $(READONCE_BUILD)/bench/xcheck/files.f
	@echo "$@: four-state run of test=xcheck on $(READONCE_FINAL_NETLIST) with the level's bench"
	$(call own_check,$(READONCE_LEVEL)_xcheck,{ $(call bench_gate_xcheck_command,$(READONCE_BUILD)/bench/xcheck/files.f) \
	  > $(READONCE_BUILD)/bench/xcheck/xcheck.log 2>&1; if $(call bench_passed,$(READONCE_BUILD)/bench/xcheck/xcheck.log); \
	  then echo "$@: passed"; else tail -20 $(READONCE_BUILD)/bench/xcheck/xcheck.log; echo "$@: failed"; false; fi; })

# Routed picture with the new cells marked
READONCE_PICTURE := $(READONCE_REPORTS)/layout.png

.PHONY: readonce-picture
readonce-picture: $(READONCE_PICTURE)

$(READONCE_PICTURE): $(READONCE_FINAL_DEF) scripts/layout_picture.tcl
	@mkdir -p $(dir $@)
	env DEF=$< PICTURE=$@ MARK_CELLS='readonce_*' MARK_MARGIN=30 QT_QPA_PLATFORM=offscreen $(PIN) \
	  openroad -exit -no_splash scripts/layout_picture.tcl > $(READONCE_LOGS)/layout_picture.log 2>&1 \
	  || { tail -20 $(READONCE_LOGS)/layout_picture.log; exit 1; }
	@grep '^layout picture' $(READONCE_LOGS)/layout_picture.log

READONCE_SIGNOFF_STEPS := $(READONCE_LEVEL)-signoff-run readonce-equivalence readonce-edit-table \
  $(READONCE_LEVEL)-disturbance $(READONCE_LEVEL)-clock-wires $(READONCE_LEVEL)-clock-tree \
  $(READONCE_LEVEL)-scan-shift $(READONCE_LEVEL)-xcheck $(READONCE_LEVEL)-pin-order readonce-bench-cross \
  readonce-upgrades handoff-$(READONCE_LEVEL) handoff-check-$(READONCE_LEVEL)

# Testbench runs outside sign-off
READONCE_BENCH_DIR := $(READONCE_BUILD)/bench
READONCE_BAD_COPY := $(READONCE_BUILD)/unqualified
READONCE_BAD_PATCH := tests/cases/readonce/unqualified.patch

.PHONY: readonce-bench-cross readonce-upgrades readonce-model readonce-model-faults

# Copy in which every reader of make_invalid takes ReadOnce unqualified
$(READONCE_BAD_COPY)/rtl/l1d_snoop.sv: $(READONCE_DESIGN) $(READONCE_BAD_PATCH)
	rm -rf $(READONCE_BAD_COPY)
	mkdir -p $(READONCE_BAD_COPY)
	cp -r $(READONCE_COPY)/rtl $(READONCE_BAD_COPY)/
	patch -d $(READONCE_BAD_COPY) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < $(READONCE_BAD_PATCH)

# The level's testbench must fail, on a ReadOnce answer, on the counter copy's RTL (where
# ReadOnce shares) and on the copy with the unqualified readers. A run that passes, or
# fails on anything else, fails the target.
READONCE_CROSS_RUNS := counter:+test=readonce unqualified:+test=readonce

readonce-bench-cross: $(READONCE_DESIGN) $(READONCE_BAD_COPY)/rtl/l1d_snoop.sv
	$(call metal_file_list,$(READONCE_BENCH_DIR)/counter.f,$(METAL_RTL_FILES) $(READONCE_BENCH_FILES))
	$(call metal_file_list,$(READONCE_BENCH_DIR)/unqualified.f,$(addprefix $(READONCE_BAD_COPY)/,$(METAL_RTL_SOURCES)) \
	  $(READONCE_BENCH_FILES))
	@failed=0; caught=0; \
	for pair in $(READONCE_CROSS_RUNS); do \
	  list=$${pair%%:*}; plusargs=$${pair#*:}; \
	  log=$(READONCE_BENCH_DIR)/$$list-$${plusargs#+test=}.log; \
	  $(call metal_run,readonce-bench-cross $$list,$(READONCE_BENCH_DIR)/$$list.f,$(BENCH_TOP),$$plusargs,$$log); \
	  if [ $$status -eq 0 ]; then \
	    echo "readonce-bench-cross: $$list $$plusargs passed"; \
	  elif grep -q "^ERROR.*ReadOnce" $$log; then \
	    grep -m 2 "^ERROR.*ReadOnce" $$log; echo "readonce-bench-cross: $$list $$plusargs failed on ReadOnce"; \
	    caught=$$((caught + 1)); \
	  else \
	    tail -5 $$log; echo "readonce-bench-cross: $$list $$plusargs failed, but not on ReadOnce"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$caught runs failed on ReadOnce, $$failed on something else"; \
	test $$failed -eq 0 && \
	  grep -l "^ERROR.*ReadOnce" $(READONCE_BENCH_DIR)/counter-*.log > /dev/null && \
	  grep -l "^ERROR.*ReadOnce" $(READONCE_BENCH_DIR)/unqualified-*.log > /dev/null

# Upgrades that ReadOnce costs the core: the workload on this level, and the same stimulus
# on the counter copy's RTL with the model's ReadOnce rows set back to sharing
readonce-upgrades: $(READONCE_DESIGN)
	$(call metal_file_list,$(READONCE_BENCH_DIR)/readonce.f,$(READONCE_RTL_FILES) $(READONCE_BENCH_FILES))
	$(call metal_file_list,$(READONCE_BENCH_DIR)/counter.f,$(METAL_RTL_FILES) $(READONCE_BENCH_FILES))
	@failed=0; \
	for pair in readonce:+test=readonce_workload "counter:+test=readonce_workload +readonce_shares"; do \
	  list=$${pair%%:*}; plusargs=$${pair#*:}; \
	  log=$(READONCE_BENCH_DIR)/upgrades-$$list.log; \
	  $(call metal_run,readonce-upgrades $$list,$(READONCE_BENCH_DIR)/$$list.f,$(BENCH_TOP),$$plusargs,$$log); \
	  if [ $$status -eq 0 ] && grep -q "^FIGURE readonce_upgrades" $$log; then \
	    echo "readonce-upgrades: $$list $$(grep -m 1 '^FIGURE readonce_upgrades' $$log)"; \
	  else tail -5 $$log; echo "readonce-upgrades: $$list FAILED"; failed=$$((failed + 1)); fi; \
	done; \
	test $$failed -eq 0

# Protocol models of the copy, with ReadOnce as a code of its own
# Faults 13 and 14 of the message model and 11 to 13 of the pipeline model are the
# copy's own (model/README.rst of the copy).
READONCE_MODEL = $(MAKE) --no-print-directory -f mk/model.mk MODEL_DIR=$(abspath $(READONCE_COPY))/model \
  MODEL_BUILD=$(abspath $(READONCE_BUILD))/model MODEL_FAULTS_l1d_messages="1 2 3 4 5 6 7 8 9 10 11 12 13 14" \
  MODEL_FAULTS_l1d_pipeline="1 2 3 4 5 6 7 8 9 11 12 13"

readonce-model: $(READONCE_DESIGN)
	$(READONCE_MODEL) model

readonce-model-faults: $(READONCE_DESIGN)
	$(READONCE_MODEL) model-faults

# Synthesis, equivalence and simulator commands
-include tools/readonce.mk
