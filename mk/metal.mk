# Metal-only change on both revisions

# The change
# The unused spare of METAL_SPARE's kind nearest the register's cone goes in front of
# the register's D pin, with the term's register on its other input (doc/plan.rst,
# "Metal-only change").
export METAL_REGISTER := u_snoop.snoop_hit
export METAL_TERM := u_snoop.invalidate
export METAL_SPARE := and2

# Levels, each on its start's routed layout
METAL_LEVELS := $(TOP)_metal $(TOP)_eco_metal
metal_start = build/$(if $(findstring _eco_,$(1)),$(TOP)_eco,$(TOP))
metal_func_sdc = $(if $(findstring _eco_,$(1)),$(ECO_FUNC_SDC),$(FUNC_SDC))
METAL_SYNTH_NETLIST := build/$(TOP)_metal/synth/$(TOP).v
METAL_DESIGN := build/$(TOP)_metal/design.json

.PHONY: metal $(foreach level,$(METAL_LEVELS),$(level) $(level)-signoff-run $(level)-changes $(level)-clock-wires \
  $(level)-clock-tree $(level)-scan-shift $(level)-xcheck)

metal: $(METAL_LEVELS)

# metal_rules LEVEL
# The stage reads the start's routed database, and its GDS is streamed from the DEF.
# Own checks hold the level to its start: the wires of every net whose pins did not
# change, every clock wire and sink, the scan chains and the four-state bench.
define metal_rules
$$(eval $$(call content_stamp,metal_$(1),$(call metal_start,$(1))/6_final.odb flow/metal.tcl $(ECO_SCRIPTS) \
  $(call metal_func_sdc,$(1)) $(SHIFT_SDC) constraints/$(TOP)_func_common.sdc constraints/$(TOP)_ports.sdc,\
  $$$$(ROUTE_KIT) $$$$(ROUTE_SETTINGS) $$$$(RCX_RULES) $(ECO_CORNER_CAP) $(ECO_CLOCK_KEEPOUT_RUN) $(ECO_CLOCK_KEEPOUT_GAP) \
  $(ECO_CLOCK_KEEPOUT_MARGIN) $(ECO_CLOCK_KEEPOUT_PIN) $(ECO_CLOCK_KEEPOUT_ROUNDS) $(METAL_REGISTER) $(METAL_TERM) $(METAL_SPARE)))
$$(eval $$(call content_stamp,metal_gds_$(1),build/$(1)/6_final.def flow/gds.py,$$$$(KLAYOUT_TECH) $$$$(TECH_LEF) \
  $$$$(CELL_LEF) $$$$(SRAM_LEFS) $$$$(CELL_GDS)))

$(1): build/$(1)/6_final.def build/$(1)/6_final.gds

build/$(1)/6_final.odb build/$(1)/6_final.def build/$(1)/6_final.v build/$(1)/6_final.sdc &: $(STAMPS)/metal_$(1).sha256
	@mkdir -p build/$(1)/logs
	@echo "metal: $(1) on $(call metal_start,$(1))"
	@{ env IN_DB=$(call metal_start,$(1))/6_final.odb OUT_DB=build/$(1)/6_final.odb OUT_DEF=build/$(1)/6_final.def \
	   OUT_NETLIST=build/$(1)/6_final.v OUT_SDC=build/$(1)/6_final.sdc SDC_FILE=$(call metal_func_sdc,$(1)) \
	   REPORTS_DIR=build/$(1)/reports timeout $$(ROUTE_TIME_LIMIT) $$(PNR) flow/metal.tcl; \
	   echo $$$$? > build/$(1)/logs/metal.status; } \
	  2>&1 | tee build/$(1)/logs/metal.log | grep --line-buffered '^\[[0-9:]*\]'; \
	  status=$$$$(cat build/$(1)/logs/metal.status); \
	  if [ "$$$$status" != 0 ]; then tail -20 build/$(1)/logs/metal.log; rm -f build/$(1)/6_final.odb; exit 1; fi

build/$(1)/6_final.gds: $(STAMPS)/metal_gds_$(1).sha256
	@echo "metal: $(1) gds"
	$$(PIN) $$(PYTHON_EXE) flow/gds.py --def build/$(1)/6_final.def --lyt $$(KLAYOUT_TECH) \
	  --lef $$(TECH_LEF) $$(CELL_LEF) $$(SRAM_LEFS) --cells $$(CELL_GDS) --top $(TOP) --out $$@.part \
	  > build/$(1)/logs/gds.log 2>&1 || { tail -20 build/$(1)/logs/gds.log; exit 1; }
	@grep '^gds:' build/$(1)/logs/gds.log
	mv -f $$@.part $$@

$(1)-signoff-run: build/$(1)/6_final.def build/$(1)/6_final.gds $(METAL_SYNTH_NETLIST) $(METAL_DESIGN) \
  $(call metal_start,$(1))/6_final.def
	signoff run signoff/$(1).toml -j $$(SIGNOFF_JOBS) $$(SIGNOFF_FLAGS)

$(1)-changes: build/$(1)/6_final.def $(call metal_start,$(1))/6_final.def
	$$(call own_check,$(1)_changes,python3 scripts/check_metal_change.py --start $(call metal_start,$(1))/6_final.def \
	  --metal build/$(1)/6_final.def --report build/$(1)/reports/metal_changes.txt)

$(1)-clock-wires: build/$(1)/6_final.def $(call metal_start,$(1))/6_final.def
	$$(call own_check,$(1)_clock_wires,python3 scripts/check_clock_wires.py --base $(call metal_start,$(1))/6_final.def \
	  --eco build/$(1)/6_final.def)

$(1)-clock-tree: build/$(1)/6_final.def
	@test -f $(call metal_start,$(1))/reports/clock_arrivals.txt || \
	  { echo "$(1)-clock-tree: no arrivals of the start in $(call metal_start,$(1))/reports"; exit 2; }
	$$(call own_check,$(1)_clock_tree,python3 scripts/check_clock_tree.py --def build/$(1)/6_final.def \
	  --spef slow=build/signoff/$(1)/parasitics/slow_1p08V_125C.spef \
	  --spef fast=build/signoff/$(1)/parasitics/fast_1p32V_m40C.spef \
	  --mode func=$(call metal_func_sdc,$(1)) --mode shift=$(SHIFT_SDC) \
	  --save build/$(1)/reports/clock_arrivals.txt --against $(call metal_start,$(1))/reports/clock_arrivals.txt)

$(1)-scan-shift: build/$(1)/6_final.v $$$$(SCAN_CHAIN_FILE) $$$$(SCAN_CELL_MODELS)
	$$(call own_check,$(1)_scan_shift,$$(SCAN_SHIFT) --netlist build/$(1)/6_final.v --work $$(SCAN_SIM_DIR)/$(1))

$(1)-xcheck: build/$(1)/6_final.v $(METAL_DESIGN)
	@mkdir -p $$(BENCH_DIR)/$(1)_xcheck
	@{ echo "-D FUNCTIONAL"; \
	  for file in $$(SRAM_MODELS); do echo $$$$file; done; \
	  for file in $$(CELL_MODELS); do echo "-v $$$$file"; done; \
	  echo build/$(1)/6_final.v; \
	  python3 -c 'import json; print("\n".join(json.load(open("$(METAL_DESIGN)"))["bench"]["files"]))'; \
	} > $$(BENCH_DIR)/$(1)_xcheck/files.f
	@echo "$(1)-xcheck: four-state run of test=xcheck on build/$(1)/6_final.v with the changed bench"
	$$(call own_check,$(1)_xcheck,{ $$(call bench_gate_xcheck_command,$$(BENCH_DIR)/$(1)_xcheck/files.f) \
	  > $$(BENCH_DIR)/$(1)_xcheck/xcheck.log 2>&1; if $$(call bench_passed,$$(BENCH_DIR)/$(1)_xcheck/xcheck.log); \
	  then echo "$(1)-xcheck: passed"; else tail -20 $$(BENCH_DIR)/$(1)_xcheck/xcheck.log; echo "$(1)-xcheck: failed"; false; fi; })
endef

$(foreach level,$(METAL_LEVELS),$(eval $(call metal_rules,$(level))))

# Sign-off steps of both levels, after those of their starts
METAL_SIGNOFF_STEPS := $(TOP)_metal-signoff-run metal-equivalence $(TOP)_metal-changes $(TOP)_metal-clock-wires \
  $(TOP)_metal-clock-tree $(TOP)_metal-scan-shift $(TOP)_metal-xcheck handoff-$(TOP)_metal handoff-check-$(TOP)_metal \
  $(TOP)_eco_metal-signoff-run eco-metal-equivalence $(TOP)_eco_metal-changes $(TOP)_eco_metal-clock-wires \
  $(TOP)_eco_metal-clock-tree $(TOP)_eco_metal-scan-shift $(TOP)_eco_metal-xcheck handoff-$(TOP)_eco_metal \
  handoff-check-$(TOP)_eco_metal
