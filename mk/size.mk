# 32 KB derivative

# The level is laid out from synthesis in its own outline, with ten SRAM macros. Its
# design is a copy of the RTL, reference model, testbench and protocol models, to which
# the counter patch, the ReadOnce patch and eco/size_32k.patch are applied in turn; the
# last one replaces the data macros' wrapper. The frozen files and the seven earlier
# levels' copies stay as they are. Its layout rules are the base's, run by a second
# make with LEVEL set (flow/settings_32k.mk holds its settings).
SIZE_BUILD := build/$(SIZE_LEVEL)
SIZE_STAMPS := $(SIZE_BUILD)/stamps
SIZE_DESIGN := $(SIZE_BUILD)/design.json
SIZE_PATCHES := eco/snoop_count.patch eco/readonce.patch eco/size_32k.patch
SIZE_PLUSARGS := +test=snoop_count +test=readonce
SIZE_SOURCES := $(METAL_RTL_SOURCES) $(METAL_BENCH_SOURCES) model/l1d_pipeline.m model/l1d_messages.m model/README.rst
SIZE_WRAPPERS := rtl/l1d_sram_512x64.sv=rtl/l1d_sram_1024x64.sv
SIZE_MACROS := RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist
SIZE_RTL_SOURCES := $(subst rtl/l1d_sram_512x64.sv,rtl/l1d_sram_1024x64.sv,$(METAL_RTL_SOURCES))
SIZE_RTL_FILES := $(addprefix $(SIZE_COPY)/,$(SIZE_RTL_SOURCES))
SIZE_BENCH_FILES := $(addprefix $(SIZE_COPY)/,$(METAL_BENCH_SOURCES))
SIZE_COPY_FILES := $(SIZE_RTL_FILES) $(SIZE_BENCH_FILES) $(addprefix $(SIZE_COPY)/,model/l1d_pipeline.m model/l1d_messages.m model/README.rst)
SIZE_CONFIG := signoff/$(SIZE_LEVEL).toml
SIZE_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) LEVEL=$(SIZE_LEVEL)

.PHONY: size-design size-model size-model-faults ci-size-signoff ci-size-early

# Keep the level's stamps in its own folder
size_stamp = $(subst $(STAMPS)/,$(SIZE_STAMPS)/,$(call content_stamp,$(1),$(2),$(3)))

# Patched copy
$(eval $(call size_stamp,size_design,design.json $(SIZE_SOURCES) $(SIZE_PATCHES) eco/metal_design.py,\
  $(SIZE_PLUSARGS) $(SIZE_WRAPPERS) $(SIZE_MACROS)))

$(SIZE_DESIGN) $(SIZE_COPY_FILES) &: $(SIZE_STAMPS)/size_design.sha256
	rm -rf $(SIZE_COPY)
	mkdir -p $(SIZE_COPY)
	cp --parents $(SIZE_SOURCES) $(SIZE_COPY)
	for patch in $(SIZE_PATCHES); do \
	  echo "size-design: $$patch"; \
	  patch -d $(SIZE_COPY) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	python3 eco/metal_design.py --design design.json --copy $(SIZE_COPY) \
	  $(addprefix --plusargs ,$(SIZE_PLUSARGS)) $(addprefix --replace ,$(SIZE_WRAPPERS)) \
	  $(addprefix --macro ,$(SIZE_MACROS)) --sdc constraints/$(SIZE_LEVEL)_func.sdc --out $(SIZE_DESIGN)

size-design: $(SIZE_DESIGN)

# Protocol models of the copy, with four colours and two banks
# The faults after those of the ReadOnce level are the copy's own (model/README.rst of
# the copy).
SIZE_MODEL = $(MAKE) --no-print-directory -f mk/model.mk MODEL_DIR=$(abspath $(SIZE_COPY))/model \
  MODEL_BUILD=$(abspath $(SIZE_BUILD))/model MODEL_FAULTS_l1d_messages="$(SIZE_MODEL_FAULTS_MESSAGES)" \
  MODEL_FAULTS_l1d_pipeline="$(SIZE_MODEL_FAULTS_PIPELINE)"
SIZE_MODEL_FAULTS_MESSAGES := 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17
SIZE_MODEL_FAULTS_PIPELINE := 1 2 3 4 5 6 7 8 9 11 12 13 14 15 16 17 18 19 20

size-model: $(SIZE_DESIGN)
	$(SIZE_MODEL) model

size-model-faults: $(SIZE_DESIGN)
	$(SIZE_MODEL) model-faults

# Steps of the level, each run by the level's make
# A step that its make marks open keeps the mark under this make's name for it.
SIZE_STEPS := signoff-run signoff-floorplan signoff-cell-count signoff-route-overflow signoff-clock-tree \
  scan-shift gate-xcheck pin-order fill-order

$(addprefix $(SIZE_LEVEL)-,$(SIZE_STEPS) synth place ci-flow global-route route final gds layout-picture \
  route-pictures placed-classes timing-classes scan-shift-bad): $(SIZE_LEVEL)-%: FORCE
	@rm -f $(OPEN_DIR)/$*
	@$(SIZE_MAKE) $*
	@if [ -f $(OPEN_DIR)/$* ]; then mkdir -p $(OPEN_DIR); mv -f $(OPEN_DIR)/$* $(OPEN_DIR)/$@; fi

SIZE_SIGNOFF_STEPS := $(addprefix $(SIZE_LEVEL)-,$(SIZE_STEPS)) size-bench-cross handoff-$(SIZE_LEVEL) \
  handoff-check-$(SIZE_LEVEL)

# Testbench runs outside sign-off
# The level's bench must fail on copies of its RTL with one fault each, and on the 16 KB
# RTL of the ReadOnce level.
SIZE_BENCH_DIR := $(SIZE_BUILD)/bench
SIZE_FAULT_DIR := $(SIZE_BUILD)/faults
SIZE_FAULT_CASES := tests/cases/size_32k
SIZE_FAULTS := two_colours no_va13 other_bank

# List the memory models of each level, whatever LEVEL is
SRAM_MODEL_DIR := $(KIT)/sg13g2_sram/verilog
SIZE_SRAM_MODELS := $(SRAM_MODEL_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(foreach sram,1024x64 256x64 256x48,$(SRAM_MODEL_DIR)/RM_IHPSG13_1P_$(sram)_c2_bm_bist.v)
READONCE_SRAM_MODELS := $(SRAM_MODEL_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(foreach sram,512x64 256x64 256x48,$(SRAM_MODEL_DIR)/RM_IHPSG13_1P_$(sram)_c2_bm_bist.v)

.PHONY: size-bench-cross

# size_file_list FILE, SRAM MODELS, SOURCES
define size_file_list
	@mkdir -p $(dir $(1))
	@{ echo "-D FUNCTIONAL"; \
	  for file in $(2); do echo $$file; done; \
	  for file in $(CELL_MODELS); do echo "-v $$file"; done; \
	  for file in $(3); do echo $$file; done; } > $(1)
endef

# Copy the level's RTL and put one fault in it
$(SIZE_FAULT_DIR)/%/rtl/l1d.sv: $(SIZE_DESIGN) $(SIZE_FAULT_CASES)/%.patch
	rm -rf $(SIZE_FAULT_DIR)/$*
	mkdir -p $(SIZE_FAULT_DIR)/$*
	cp -r $(SIZE_COPY)/rtl $(SIZE_FAULT_DIR)/$*/
	patch -d $(SIZE_FAULT_DIR)/$* -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch \
	  < $(SIZE_FAULT_CASES)/$*.patch

# Run the level's testbench on each faulty copy and on the 16 KB RTL of the ReadOnce level. Each
# run must fail with an ERROR line of the check that names its fault: a snoop that searches two
# colours, a set index without VA[13], loads that take the other bank's hit, and a cache of 256
# sets. An entry is copy:plusargs:pattern, with _ for a space in the pattern. A run that passes,
# or fails on anything else, fails the target.
SIZE_CROSS_RUNS := two_colours:+test=aliases:colour no_va13:+test=ordering:VA.13.: \
  other_bank:+test=races:bank_select: readonce:+test=fills:of_512

size-bench-cross: $(SIZE_DESIGN) $(READONCE_DESIGN) $(foreach fault,$(SIZE_FAULTS),$(SIZE_FAULT_DIR)/$(fault)/rtl/l1d.sv)
	$(call size_file_list,$(SIZE_BENCH_DIR)/two_colours.f,$(SIZE_SRAM_MODELS),\
	  $(addprefix $(SIZE_FAULT_DIR)/two_colours/,$(SIZE_RTL_SOURCES)) $(SIZE_BENCH_FILES))
	$(call size_file_list,$(SIZE_BENCH_DIR)/no_va13.f,$(SIZE_SRAM_MODELS),\
	  $(addprefix $(SIZE_FAULT_DIR)/no_va13/,$(SIZE_RTL_SOURCES)) $(SIZE_BENCH_FILES))
	$(call size_file_list,$(SIZE_BENCH_DIR)/other_bank.f,$(SIZE_SRAM_MODELS),\
	  $(addprefix $(SIZE_FAULT_DIR)/other_bank/,$(SIZE_RTL_SOURCES)) $(SIZE_BENCH_FILES))
	$(call size_file_list,$(SIZE_BENCH_DIR)/readonce.f,$(READONCE_SRAM_MODELS),\
	  $(READONCE_RTL_FILES) $(SIZE_BENCH_FILES))
	@failed=0; \
	for run in $(SIZE_CROSS_RUNS); do \
	  list=$${run%%:*}; rest=$${run#*:}; plusargs=$${rest%%:*}; pattern=$$(echo "$${rest#*:}" | tr _ ' '); \
	  log=$(SIZE_BENCH_DIR)/$$list-$${plusargs#+test=}.log; \
	  $(call metal_run,size-bench-cross $$list,$(SIZE_BENCH_DIR)/$$list.f,$(BENCH_TOP),$$plusargs,$$log); \
	  if [ $$status -eq 0 ]; then \
	    echo "size-bench-cross: $$list $$plusargs passed"; failed=$$((failed + 1)); \
	  elif grep -q "^ERROR.*$$pattern" $$log; then \
	    grep -m 2 "^ERROR.*$$pattern" $$log; echo "size-bench-cross: $$list $$plusargs failed on '$$pattern'"; \
	  else \
	    tail -5 $$log; echo "size-bench-cross: $$list $$plusargs failed, but not on '$$pattern'"; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "size-bench-cross: $$(( $(words $(SIZE_CROSS_RUNS)) - failed )) of $(words $(SIZE_CROSS_RUNS)) runs failed on their fault"; \
	test $$failed -eq 0

# Continuous integration: the sign-off's source checks and testbench on the level's copy,
# and its checks before layout on the level's synthesized netlist
ci-size-signoff: $(SIZE_DESIGN)
	signoff run $(SIZE_CONFIG) --only lock,design,bench -j $(THREADS) --out build/ci/size-signoff

ci-size-early: $(SIZE_DESIGN)
	@$(SIZE_MAKE) synth
	signoff run $(SIZE_CONFIG) --early $(SIZE_BUILD)/synth/$(TOP).v -j $(THREADS) --out build/ci/size-early
