# Balmhorn-L1D build

TOP := l1d
LEVEL ?= $(TOP)
CONFIG := signoff/$(LEVEL).toml
BUILD := build/$(LEVEL)
STAMPS := $(BUILD)/stamps
THREADS := 4
CPUS ?= 8-11

export TOP THREADS

# Kit views
# The sign-off reads the kit's views from the flow's platform folder. Its technology LEF
# names the via rules unlike the kit's libs.ref, where a DEF written with the latter is
# refused, and its standard-cell Liberty is an earlier revision. Its SRAM Liberty quotes
# the A_DOUT capacitance limit in farads, which the router reads as picofarads, so the
# SRAM Liberty comes from libs.ref, where the same limit is written in picofarads.
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAMS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist

# The 32 KB derivative has 1024x64 data macros (mk/size.mk)
SIZE_LEVEL := $(TOP)_32k
ifeq ($(LEVEL),$(SIZE_LEVEL))
SRAMS := RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist
endif
STDCELL_SLOW_LIB := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
STDCELL_FAST_LIB := $(PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
SRAM_SLOW_LIBS := $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib)
SRAM_FAST_LIBS := $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(sram)_fast_1p32V_m55C.lib)
SLOW_LIBS := $(STDCELL_SLOW_LIB) $(SRAM_SLOW_LIBS)
FAST_LIBS := $(STDCELL_FAST_LIB) $(SRAM_FAST_LIBS)
TECH_LEF := $(PLATFORM)/lef/sg13g2_tech.lef
CELL_LEF := $(PLATFORM)/lef/sg13g2_stdcell.lef
SRAM_LEFS := $(foreach sram,$(SRAMS),$(PLATFORM)/lef/$(sram).lef)

export PDK_ROOT SLOW_LIBS FAST_LIBS TECH_LEF CELL_LEF SRAM_LEFS

# Design
DESIGN_FILE := design.json
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FROZEN_RTL_FILES := $(RTL_FILES)
FUNC_SDC := constraints/$(TOP)_func.sdc
SHIFT_SDC := constraints/$(TOP)_shift.sdc
SDC_FILES := $(FUNC_SDC) $(SHIFT_SDC) constraints/$(TOP)_func_common.sdc constraints/$(TOP)_ports.sdc
CLOCKS := clk ring_clk
RESETS := rst_n ring_rst_n
SCAN_OUTPUTS := scan_out

# The 130 MHz speed grade builds its own patched copy at its own clock (mk/speed.mk)
SPEED_LEVEL := $(TOP)_130
SPEED_COPY := build/$(SPEED_LEVEL)/design
ifeq ($(LEVEL),$(SPEED_LEVEL))
DESIGN_FILE := build/$(SPEED_LEVEL)/design.json
RTL_FILES := $(addprefix $(SPEED_COPY)/,$(RTL_FILES))
FUNC_SDC := constraints/$(LEVEL)_func.sdc
SDC_FILES := $(FUNC_SDC) $(SHIFT_SDC) constraints/$(TOP)_ports.sdc
endif

# The dual-core derivative builds from the counter-patched copy that the metal levels
# are judged against (mk/patch.mk), at the final port budgets, in its own outline
# (mk/dual.mk)
DUAL_LEVEL := $(TOP)_dual
DUAL_COPY := build/$(TOP)_metal/design
ifeq ($(LEVEL),$(DUAL_LEVEL))
DESIGN_FILE := build/$(TOP)_metal/design.json
RTL_FILES := $(addprefix $(DUAL_COPY)/,$(RTL_FILES))
FUNC_SDC := constraints/$(LEVEL)_func.sdc
SDC_FILES := $(FUNC_SDC) $(SHIFT_SDC) constraints/$(TOP)_func_common.sdc constraints/$(TOP)_ports.sdc
endif

# The 32 KB derivative builds from its own copy, to which the counter, ReadOnce and size
# patches are applied, at the final port budgets, in its own outline (mk/size.mk)
SIZE_COPY := build/$(SIZE_LEVEL)/design
ifeq ($(LEVEL),$(SIZE_LEVEL))
DESIGN_FILE := build/$(SIZE_LEVEL)/design.json
RTL_FILES := $(addprefix $(SIZE_COPY)/,$(subst rtl/l1d_sram_512x64.sv,rtl/l1d_sram_1024x64.sv,$(RTL_FILES)))
FUNC_SDC := constraints/$(LEVEL)_func.sdc
SDC_FILES := $(FUNC_SDC) $(SHIFT_SDC) constraints/$(TOP)_func_common.sdc constraints/$(TOP)_ports.sdc
endif

# Folders of the simulations outside the layout: build/ for the base design, and the
# level's own build folder for any other
WORK := build$(if $(filter-out $(TOP),$(LEVEL)),/$(LEVEL))

# Keys of the own checks in signoff/pending, which name any level but the base
CHECK_PREFIX := $(if $(filter-out $(TOP),$(LEVEL)),$(LEVEL)_)

export RTL_FILES FUNC_SDC SHIFT_SDC CLOCKS RESETS

# Cells that synthesis must not choose: delay cells are left to hold repair, scan
# flip-flops to the scan swap, clock gates to the RTL's own instances, and latches,
# three-state drivers, probes, antenna diodes and fillers to no one.
SYNTH_DONT_USE := sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1 \
  sg13g2_sdfbbp_1 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 \
  sg13g2_lgcp_1 sg13g2_slgcp_1 \
  sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1 \
  sg13g2_ebufn_2 sg13g2_ebufn_4 sg13g2_ebufn_8 sg13g2_einvn_2 sg13g2_einvn_4 sg13g2_einvn_8 \
  sg13g2_sighold sg13g2_antennanp \
  sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8 sg13g2_decap_4 sg13g2_decap_8
CLOCK_GATE_CELL := sg13g2_slgcp_1

.PHONY: all synth place ci-flow equivalence early bench signoff ci ci-signoff ci-early ci-floorplan ci-scripts rtl-list clean FORCE
.DELETE_ON_ERROR:

all: synth

# content_stamp NAME, FILES, SETTINGS
# The stamp is rewritten only when the contents of the files, the settings or the kit
# views change, so a stage is redone for a new input and never for a newer date alone.
KIT_VIEWS = $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) $(SLOW_LIBS) $(FAST_LIBS)

define content_stamp
$(STAMPS)/$(1).sha256: $(2) FORCE
	@mkdir -p $$(@D)
	@{ echo '$(subst ','"'"',$(3)) $(KIT_VIEWS)'; sha256sum $(2); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv -f $$@.new $$@; echo "$(1): inputs changed"; fi
endef

FORCE:

# Check that design.json names every RTL file
rtl-list:
	@missing="$(filter-out $(FROZEN_RTL_FILES),$(wildcard rtl/*.sv))"; \
	if [ -n "$$missing" ]; then echo "design.json lacks: $$missing"; exit 1; fi

# Synthesis
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_STAGES := $(SYNTH_DIR)/stages

synth: rtl-list $(SYNTH_NETLIST)

include tools/tools.mk
include $(wildcard mk/*.mk)

# Layout through detailed placement, from mk/layout.mk
place: $(DETAIL_PLACE_DEF)
	@test -n "$(DETAIL_PLACE_DEF)" || { echo "place: no layout rules (mk/layout.mk)"; exit 1; }

# Flow of a landing: global placement with scan stitched. Its stages stop on a
# constraint that matches nothing, an unconstrained endpoint, a misplaced macro or
# an open supply.
ci-flow: $(STITCHED_DEF)
	@test -n "$(STITCHED_DEF)" || { echo "ci-flow: no layout rules (mk/layout.mk)"; exit 1; }

# Sign-off checks before routing, on the placed layout
EARLY_DIR := $(BUILD)/signoff-early
early: $(STITCHED_DEF)
	@test -n "$(STITCHED_DEF)" || { echo "early: no placed DEF (mk/layout.mk)"; exit 1; }
	signoff run $(CONFIG) --early $(STITCHED_DEF) -j $(THREADS) --out $(EARLY_DIR)

# Every testbench run on the RTL, as the sign-off runs them
bench:
	signoff run $(CONFIG) --only bench -j $(THREADS) --out $(BUILD)/signoff-bench

# run_steps NAME, TARGETS
# Runs every target, failed or not, and ends with the verdict and a count of the steps.
# A step that own_check marks open is counted apart from the passed ones.
OPEN_DIR := build/open

define run_steps
	@passed=0; failed=0; failures=""; opened=0; opens=""; \
	for step in $(2); do \
	  echo "$(1): $$step"; \
	  start=$$(date +%s); \
	  rm -f $(OPEN_DIR)/$$step; \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$step; then \
	    if [ -f $(OPEN_DIR)/$$step ]; then \
	      opened=$$((opened + 1)); opens="$$opens $$step"; echo "$(1): $$step open in $$(( $$(date +%s) - start )) s"; \
	    else \
	      passed=$$((passed + 1)); echo "$(1): $$step passed in $$(( $$(date +%s) - start )) s"; \
	    fi; \
	  else \
	    failed=$$((failed + 1)); failures="$$failures $$step"; echo "$(1): $$step FAILED in $$(( $$(date +%s) - start )) s"; \
	  fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "$(1) FAIL:$$failures"; \
	elif [ $$opened -ne 0 ]; then echo "$(1) OPEN: $$passed steps passed, open in signoff/pending:$$opens"; \
	else echo "$(1) PASS"; fi; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
endef

# own_check KEY, COMMAND
# One of the project's own checks. When it fails (exit 1) while signoff/pending lists
# its key, the step is open instead of failed; any other exit of a check that cannot
# run still fails.
define own_check
	@$(2); status=$$?; \
	if [ $$status -eq 1 ] && grep -q "^$(1)[[:space:]]" signoff/pending 2>/dev/null; then \
	  mkdir -p $(OPEN_DIR); echo "$(1)" >> $(OPEN_DIR)/$@; \
	  echo "$@: $(1) failed and is listed in signoff/pending"; status=0; \
	fi; \
	exit $$status
endef

# Continuous integration
CI_SIGNOFF_CHECKS := lock,design,bench,mutants,coverage
CI_STEPS := ci-signoff ci-flow equivalence ci-early ci-floorplan scan-shift-stitched ci-scripts \
  ci-eco-early ci-eco-pin-order ci-metal-signoff ci-speed-signoff ci-dual-signoff \
  ci-readonce-signoff ci-size-signoff ci-size-early fill-order

ci-signoff:
	signoff run $(CONFIG) --only $(CI_SIGNOFF_CHECKS) -j $(THREADS) --out build/ci/signoff

ci-early: $(STITCHED_DEF)
	@test -n "$(STITCHED_DEF)" || { echo "ci-early: no placed DEF (mk/layout.mk)"; exit 1; }
	signoff run $(CONFIG) --early $(STITCHED_DEF) -j $(THREADS) --out build/ci/early

ci-floorplan: $(STITCHED_DEF)
	@test -n "$(STITCHED_DEF)" || { echo "ci-floorplan: no placed DEF (mk/layout.mk)"; exit 1; }
	$(call own_check,check_floorplan,python3 scripts/check_floorplan.py --def $(STITCHED_DEF) --settings flow/settings.mk)
	$(call own_check,check_pin_order,python3 scripts/check_pin_order.py --def $(STITCHED_DEF) --settings flow/settings.mk)

# Run the failing cases of the project's own check scripts
ci-scripts:
	@status=0; for cases in tests/cases/*/run.sh; do bash $$cases || status=1; done; exit $$status

ci:
	$(call run_steps,CI,$(CI_STEPS))

# Complete sign-off from a clean checkout: the sign-off command on the routed layout,
# then the project's own checks of what the command does not measure, and the hand-off
# views; then the same for the ECO revision (mk/eco.mk), built on the base's layout,
# for the metal-only change on each of them (mk/metal.mk), for the 130 MHz and dual-core
# levels, for the ReadOnce level on the metal ECO revision (mk/readonce.mk) and for the
# 32 KB derivative (mk/size.mk)
SIGNOFF_DIR := build/signoff/$(LEVEL)
SIGNOFF_SPEF := slow=$(SIGNOFF_DIR)/parasitics/slow_1p08V_125C.spef fast=$(SIGNOFF_DIR)/parasitics/fast_1p32V_m40C.spef
SIGNOFF_STEPS := signoff-run signoff-floorplan signoff-cell-count signoff-route-overflow signoff-clock-tree scan-shift random-start xcheck fill-order \
  handoff-$(TOP) handoff-check-$(TOP) $(ECO_SIGNOFF_STEPS) handoff-$(TOP)_eco handoff-check-$(TOP)_eco \
  $(METAL_SIGNOFF_STEPS) $(SPEED_SIGNOFF_STEPS) $(DUAL_SIGNOFF_STEPS) $(READONCE_SIGNOFF_STEPS) \
  $(SIZE_SIGNOFF_STEPS)

.PHONY: signoff-run signoff-floorplan signoff-cell-count signoff-route-overflow signoff-clock-tree release-digests

signoff:
	$(call run_steps,MAKE SIGNOFF,$(SIGNOFF_STEPS))

# Options of the whole sign-off runs: --record writes the figures to runs/signoff.csv,
# and --release applies the release bars. SIGNOFF_JOBS sets how many of a run's
# checks go side by side; it changes no layout stage, which THREADS does.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= $(THREADS)

signoff-run: $(FINAL_DEF) $(FINAL_GDS) $(SYNTH_NETLIST)
	@test -n "$(FINAL_GDS)" || { echo "signoff: no routed layout (mk/layout.mk)"; exit 1; }
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-floorplan: $(FINAL_DEF)
	@test -n "$(FINAL_DEF)" || { echo "signoff-floorplan: no routed layout (mk/layout.mk)"; exit 1; }
	$(call own_check,$(CHECK_PREFIX)check_floorplan,python3 scripts/check_floorplan.py --def $(FINAL_DEF) \
	  $(addprefix --settings ,$(LAYOUT_SETTINGS)))

# Hold the levels of releases 1.3 to 1.6 to their synthesized netlists and routed DEFs.
# Those releases build from the RTL of commit ee99c02 and earlier, so run this target in a
# checkout of that commit, after make signoff there; the present RTL builds other files.
release-digests:
	$(call own_check,release_1_3_digests,python3 scripts/check_digests.py --digests runs/release_1_3.sha256)
	$(call own_check,release_1_4_digests,python3 scripts/check_digests.py --digests runs/release_1_4.sha256)
	$(call own_check,release_1_5_digests,python3 scripts/check_digests.py --digests runs/release_1_5.sha256)
	$(call own_check,release_1_6_digests,python3 scripts/check_digests.py --digests runs/release_1_6.sha256)

# Hold the placed standard cells to the count that release 1.1 aims at, and the 32 KB
# derivative to its estimate as corrected by the trial synthesis (doc/plan.rst, "Derivative
# with other memories: 32 KB per core")
MAX_CELLS := $(if $(filter $(SIZE_LEVEL),$(LEVEL)),41500,35000)

signoff-cell-count: $(FINAL_DEF)
	@test -n "$(FINAL_DEF)" || { echo "signoff-cell-count: no routed layout (mk/layout.mk)"; exit 1; }
	$(call own_check,$(CHECK_PREFIX)cell_count,python3 scripts/check_cell_count.py --def $(FINAL_DEF) --max $(MAX_CELLS))

# Hold global routing, as it ends before detailed routing, to no gcell edge over capacity
signoff-route-overflow: $(GLOBAL_ROUTE_DB)
	$(call own_check,$(CHECK_PREFIX)route_overflow,python3 scripts/check_route_overflow.py \
	  --report $(REPORTS_DIR)/global_route_congestion.rpt --max 0)

# Judge the base's tree from its saved arrivals, which the ECO's tree is also held to
CLOCK_ARRIVALS := $(BUILD)/reports/clock_arrivals.txt
CLOCK_LEAD_OPTIONS := $(if $(filter $(SPEED_LEVEL) $(DUAL_LEVEL) $(SIZE_LEVEL),$(LEVEL)),$(addprefix --settings ,$(LAYOUT_SETTINGS)))

signoff-clock-tree: $(CLOCK_ARRIVALS)
	$(call own_check,$(CHECK_PREFIX)check_clock_tree,python3 scripts/check_clock_tree.py --report $(CLOCK_ARRIVALS) $(CLOCK_LEAD_OPTIONS))

# Time the tree on the sign-off's extraction and keep the arrivals. A tree over its limits
# (exit 1) still keeps them, since the verdict is given above; a run that cannot finish fails.
$(CLOCK_ARRIVALS): $(FINAL_DEF) $(wildcard $(foreach spef,$(SIGNOFF_SPEF),$(lastword $(subst =, ,$(spef))))) \
  scripts/check_clock_tree.py scripts/clock_arrivals.tcl
	@test -n "$(FINAL_DEF)" || { echo "signoff-clock-tree: no routed layout (mk/layout.mk)"; exit 1; }
	@mkdir -p $(dir $@) $(BUILD)/logs
	@echo "signoff-clock-tree: arrivals of $(FINAL_DEF)"
	@python3 scripts/check_clock_tree.py --def $(FINAL_DEF) $(addprefix --spef ,$(SIGNOFF_SPEF)) \
	  --mode func=$(FUNC_SDC) --mode shift=$(SHIFT_SDC) $(CLOCK_LEAD_OPTIONS) --save $@.part \
	  > $(BUILD)/logs/clock_arrivals.log 2>&1; status=$$?; \
	  if [ $$status -gt 1 ]; then tail -5 $(BUILD)/logs/clock_arrivals.log; rm -f $@.part; exit 1; fi
	mv -f $@.part $@

clean:
	rm -rf $(BUILD)
