# ECO revision: final budgets and the moved ACE pins, on the base's routed layout

# This file is read before mk/layout.mk and mk/route.mk, so their names (FINAL_DB,
# ROUTE_KIT and the rest) are only used where make expands them late: in recipes,
# in the settings of content_stamp, and in prerequisites by second expansion.
ECO_TOP := $(TOP)_eco
ECO_BUILD := build/$(ECO_TOP)
ECO_LOGS := $(ECO_BUILD)/logs
ECO_REPORTS := $(ECO_BUILD)/reports
ECO_CONFIG := signoff/$(ECO_TOP).toml
ECO_FUNC_SDC := constraints/$(TOP)_eco_func.sdc
ECO_SDC_FILES := $(ECO_FUNC_SDC) $(SHIFT_SDC) constraints/$(TOP)_func_common.sdc constraints/$(TOP)_ports.sdc
ECO_SCRIPTS := flow/eco_common.tcl flow/corners.tcl flow/common.tcl $(RC_CALIBRATION)

export ECO_PIN_ORDER := constraints/$(TOP)_eco_pins.txt

# Repair
# Sign-off reads every via at the technology LEF's resistance and scales the
# capacitance by corner, which put the base's worst path 0.16 ns behind the flow's
# own extraction. The ECO extracts the same way and repairs only what misses, in at
# most ECO_ROUNDS rounds. Setup aims at 0.15 ns, which covers the new routes of the
# changed nets and up to 25 ps between this extraction and sign-off's.
export ECO_CORNER_CAP := slow 1.12 fast 0.88
export ECO_SETUP_MARGIN := 0.15
export ECO_SLEW_MARGIN := 10
export ECO_CAP_MARGIN := 10
export ECO_ROUNDS := 3

# Rerouted signal wires stay off the tracks beside the clock wires: a new run of
# ECO_CLOCK_KEEPOUT_RUN um or more within ECO_CLOCK_KEEPOUT_GAP um of a clock wire
# on its layer (the first two tracks on each side) is obstructed and its net routed
# again, in up to ECO_CLOCK_KEEPOUT_ROUNDS rounds a route. Two rerouted nets on the
# second track beside a clock wire on Metal5 (0.64 um apart, 87 um of run) made one
# leaf 12.5 ps later (runs/eco_clock_tree.rst).
export ECO_CLOCK_KEEPOUT_RUN := 1.0
export ECO_CLOCK_KEEPOUT_GAP := 1.0
export ECO_CLOCK_KEEPOUT_MARGIN := 20
export ECO_CLOCK_KEEPOUT_PIN := 1.0
export ECO_CLOCK_KEEPOUT_ROUNDS := 4

# Databases
ECO_PINS_DB := $(ECO_BUILD)/7_1_pins.odb
ECO_REPAIR_DB := $(ECO_BUILD)/7_2_repair.odb
ECO_FINAL_DB := $(ECO_BUILD)/6_final.odb
ECO_FINAL_DEF := $(ECO_BUILD)/6_final.def
ECO_FINAL_NETLIST := $(ECO_BUILD)/6_final.v
ECO_FINAL_SDC := $(ECO_BUILD)/6_final.sdc
ECO_FINAL_GDS := $(ECO_BUILD)/6_final.gds
ECO_SIGNOFF_DIR := build/signoff/$(ECO_TOP)
ECO_SIGNOFF_SPEF := slow=$(ECO_SIGNOFF_DIR)/parasitics/slow_1p08V_125C.spef \
  fast=$(ECO_SIGNOFF_DIR)/parasitics/fast_1p32V_m40C.spef
ECO_TIMING_DIR := build/eco/so-timing

.PHONY: eco eco-timing eco-signoff-run eco-pin-order eco-disturbance eco-floorplan eco-clock-wires eco-clock-tree \
  eco-scan-shift eco-xcheck ci-eco-early ci-eco-pin-order

eco: $(ECO_FINAL_DEF) $(ECO_FINAL_GDS)

# eco_stage SCRIPT, LOG, DATABASE, ENVIRONMENT
# As route_stage, with the ECO's constraints, logs and reports.
define eco_stage
	@mkdir -p $(ECO_BUILD) $(ECO_LOGS)
	@echo "eco: $(2)"
	@{ env OUT_DB=$(3) SDC_FILE=$(ECO_FUNC_SDC) REPORTS_DIR=$(ECO_REPORTS) $(4) \
	   timeout $(ROUTE_TIME_LIMIT) $(PNR) flow/$(1).tcl; echo $$? > $(ECO_LOGS)/$(2).status; } \
	  2>&1 | tee $(ECO_LOGS)/$(2).log | grep --line-buffered '^\[[0-9:]*\]'; \
	  status=$$(cat $(ECO_LOGS)/$(2).status); \
	  if [ "$$status" != 0 ]; then tail -20 $(ECO_LOGS)/$(2).log; rm -f $(3); exit 1; fi
endef

# Each stage is redone when the contents of its inputs or its settings change
ECO_SETTINGS := $(ECO_CORNER_CAP) $(ECO_SETUP_MARGIN) $(ECO_SLEW_MARGIN) $(ECO_CAP_MARGIN) $(ECO_ROUNDS) \
  $(ECO_CLOCK_KEEPOUT_RUN) $(ECO_CLOCK_KEEPOUT_GAP) $(ECO_CLOCK_KEEPOUT_MARGIN) $(ECO_CLOCK_KEEPOUT_PIN) $(ECO_CLOCK_KEEPOUT_ROUNDS)
$(eval $(call content_stamp,eco_pins,$$(FINAL_DB) flow/eco_pins.tcl $(ECO_SCRIPTS) $(ECO_PIN_ORDER) $(ECO_SDC_FILES),$$(ROUTE_KIT) $$(ROUTE_SETTINGS) $$(RCX_RULES) $(ECO_CORNER_CAP) $(ECO_CLOCK_KEEPOUT_RUN) $(ECO_CLOCK_KEEPOUT_GAP) $(ECO_CLOCK_KEEPOUT_MARGIN) $(ECO_CLOCK_KEEPOUT_PIN) $(ECO_CLOCK_KEEPOUT_ROUNDS)))
$(eval $(call content_stamp,eco_repair,$(ECO_PINS_DB) flow/eco_repair.tcl $(ECO_SCRIPTS) $(ECO_SDC_FILES),$$(ROUTE_KIT) $$(REPAIR_SETTINGS) $$(ROUTE_SETTINGS) $$(RCX_RULES) $(ECO_SETTINGS)))
$(eval $(call content_stamp,eco_finish,$(ECO_REPAIR_DB) flow/finish.tcl $(ECO_SCRIPTS) $(ECO_SDC_FILES),$$(ROUTE_KIT) $$(FINISH_SETTINGS)))
$(eval $(call content_stamp,eco_gds,$(ECO_FINAL_DEF) flow/gds.py,$$(KLAYOUT_TECH) $$(TECH_LEF) $$(CELL_LEF) $$(SRAM_LEFS) $$(CELL_GDS)))
$(STAMPS)/eco_pins.sha256: $$(FINAL_DB)

$(ECO_PINS_DB): $(STAMPS)/eco_pins.sha256
	$(call eco_stage,eco_pins,pins,$@,IN_DB=$(FINAL_DB))

$(ECO_REPAIR_DB): $(STAMPS)/eco_repair.sha256
	$(call eco_stage,eco_repair,repair,$@,IN_DB=$(ECO_PINS_DB))

$(ECO_FINAL_DB) $(ECO_FINAL_DEF) $(ECO_FINAL_NETLIST) $(ECO_FINAL_SDC) &: $(STAMPS)/eco_finish.sha256
	$(call eco_stage,finish,finish,$(ECO_FINAL_DB),IN_DB=$(ECO_REPAIR_DB) OUT_DEF=$(ECO_FINAL_DEF) \
	  OUT_NETLIST=$(ECO_FINAL_NETLIST) OUT_SDC=$(ECO_FINAL_SDC))

# Stream the routed DEF with the kit's cell layouts
$(ECO_FINAL_GDS): $(STAMPS)/eco_gds.sha256
	@echo "eco: gds"
	$(PIN) $(PYTHON_EXE) flow/gds.py --def $(ECO_FINAL_DEF) --lyt $(KLAYOUT_TECH) \
	  --lef $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) --cells $(CELL_GDS) --top $(TOP) --out $@.part \
	  > $(ECO_LOGS)/gds.log 2>&1 || { tail -20 $(ECO_LOGS)/gds.log; exit 1; }
	@grep '^gds:' $(ECO_LOGS)/gds.log
	mv -f $@.part $@

# Time the ECO layout by the sign-off's slack and electrical checks alone
eco-timing: $(ECO_FINAL_DEF) $(ECO_FINAL_GDS)
	signoff run $(ECO_CONFIG) --only slack,electrical --out $(ECO_TIMING_DIR) -j $(THREADS)

# Sign-off steps of the ECO revision
ECO_SIGNOFF_STEPS := eco-signoff-run eco-equivalence eco-pin-order eco-disturbance eco-floorplan \
  eco-clock-wires eco-clock-tree eco-scan-shift eco-xcheck

eco-signoff-run: $(ECO_FINAL_DEF) $(ECO_FINAL_GDS) $(SYNTH_NETLIST) $$(FINAL_DEF)
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

eco-pin-order: $(ECO_FINAL_DEF)
	$(call own_check,eco_pin_order,python3 scripts/check_pin_order.py --def $(ECO_FINAL_DEF) \
	  --order $(ECO_PIN_ORDER) --settings flow/settings.mk)

eco-disturbance: $(ECO_FINAL_DEF) $$(FINAL_DEF)
	$(call own_check,eco_disturbance,python3 scripts/check_disturbance.py --base $(FINAL_DEF) --eco $(ECO_FINAL_DEF))

# The floorplan check reads no pin-order file: it holds the pin groups to their
# order along the edge, which the move keeps.
eco-floorplan: $(ECO_FINAL_DEF)
	$(call own_check,eco_floorplan,python3 scripts/check_floorplan.py --def $(ECO_FINAL_DEF) --settings flow/settings.mk)

# Every clock net keeps the base's connections, rule and wires
eco-clock-wires: $(ECO_FINAL_DEF) $$(FINAL_DEF)
	$(call own_check,eco_clock_wires,python3 scripts/check_clock_wires.py --base $(FINAL_DEF) --eco $(ECO_FINAL_DEF))

# Time the tree on the sign-off's extraction of the ECO layout, which eco-signoff-run
# leaves, and hold every sink's arrival, each skew and insertion delay to the base's.
eco-clock-tree: $(ECO_FINAL_DEF) $$(CLOCK_ARRIVALS)
	$(call own_check,eco_clock_tree,python3 scripts/check_clock_tree.py --def $(ECO_FINAL_DEF) \
	  $(addprefix --spef ,$(ECO_SIGNOFF_SPEF)) --mode func=$(ECO_FUNC_SDC) --mode shift=$(SHIFT_SDC) \
	  --save $(ECO_REPORTS)/clock_arrivals.txt --against $(CLOCK_ARRIVALS))

# Shift every chain of the ECO's netlist, whose chains are the base's
eco-scan-shift: $(ECO_FINAL_NETLIST) $$(SCAN_CHAIN_FILE) $$(SCAN_CELL_MODELS)
	$(call own_check,eco_scan_shift,$(SCAN_SHIFT) --netlist $(ECO_FINAL_NETLIST) --work $(SCAN_SIM_DIR)/eco)

# Run the four-state traffic on the ECO's routed netlist in place of the RTL. The
# RTL is unchanged, so the base's run of the RTL (xcheck) stands for both revisions.
ECO_XCHECK_DIR := $(BENCH_DIR)/eco_xcheck
eco-xcheck: $(ECO_FINAL_NETLIST) design.json
	@mkdir -p $(ECO_XCHECK_DIR)
	@{ echo "-D FUNCTIONAL"; \
	  for file in $(SRAM_MODELS); do echo $$file; done; \
	  for file in $(CELL_MODELS); do echo "-v $$file"; done; \
	  for file in $(ECO_FINAL_NETLIST) $(BENCH_SOURCES); do echo $$file; done; } > $(ECO_XCHECK_DIR)/files.f
	@echo "eco-xcheck: four-state run of test=xcheck on $(ECO_FINAL_NETLIST)"
	$(call own_check,eco_xcheck,{ $(call bench_gate_xcheck_command,$(ECO_XCHECK_DIR)/files.f) \
	  > $(ECO_XCHECK_DIR)/xcheck.log 2>&1; if $(call bench_passed,$(ECO_XCHECK_DIR)/xcheck.log); \
	  then echo "eco-xcheck: passed"; else tail -20 $(ECO_XCHECK_DIR)/xcheck.log; echo "eco-xcheck: failed"; false; fi; })

# Continuous integration: the ECO's constraints on the synthesized netlist, and
# its pin order on a copy of the placement with the ECO's pins
ECO_CI_PINS_DEF := build/ci/eco-pins/$(TOP)_eco_pins.def

ci-eco-early: $(SYNTH_NETLIST)
	signoff run $(ECO_CONFIG) --early $(SYNTH_NETLIST) -j $(THREADS) --out build/ci/eco-early

ci-eco-pin-order: $$(STITCHED_DB)
	@mkdir -p $(dir $(ECO_CI_PINS_DEF))
	env IN_DB=$(STITCHED_DB) OUT_DEF=$(ECO_CI_PINS_DEF) REPORTS_DIR=$(dir $(ECO_CI_PINS_DEF)) \
	  $(PNR) flow/eco_pin_order.tcl > $(dir $(ECO_CI_PINS_DEF))eco_pin_order.log 2>&1 \
	  || { tail -20 $(dir $(ECO_CI_PINS_DEF))eco_pin_order.log; exit 1; }
	$(call own_check,eco_pin_order,python3 scripts/check_pin_order.py --def $(ECO_CI_PINS_DEF) \
	  --order $(ECO_PIN_ORDER) --settings flow/settings.mk)
