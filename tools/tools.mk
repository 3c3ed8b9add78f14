# Tool commands of the Balmhorn-L1D build

# Every tool run is held to the cores in CPUS
PIN := taskset -c $(CPUS)

# Synthesis
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_SETTINGS := $(SLOW_LIBS) $(TECH_LEF) $(CELL_LEF) $(SYNTH_DONT_USE) $(CLOCK_GATE_CELL) $(RESETS) $(THREADS)

$(eval $(call content_stamp,synth,$(RTL_FILES) $(SDC_FILES) $(SYNTH_SCRIPT) $(DESIGN_FILE),$(SYNTH_SETTINGS)))

$(SYNTH_NETLIST): $(STAMPS)/synth.sha256
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	@echo "synth: $(TOP) from $(words $(RTL_FILES)) RTL files"
	env SYNTH_DIR=$(SYNTH_DIR) SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	  CLOCK_GATE_CELL=$(CLOCK_GATE_CELL) SYNTH_SDC=$(FUNC_SDC) SIGNOFF_SDC_DIR=/opt/signoff \
	  $(PIN) gatesyn tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/counts.txt

# Placement and routing: mk/layout.mk runs each stage's script as $(PNR) SCRIPT
PNR := $(PIN) laypnr -threads $(THREADS) -exit

# Router options beyond OpenROAD's
# The tree builder spends skew on data paths wherever -max_skew leaves room, and on
# one placement that doubled the tree. -useful_skew 0 leaves it nothing to spend, so
# the tree stays balanced (runs/clock_tree_settings.rst).
CTS_TOOL_ARGS := -max_skew 0.25 -useful_skew 0
export PNR_SETUP := tools/pnr_setup.tcl

# Equivalence of the last CI netlist with the RTL
EQCHECK_DIR := $(BUILD)/eqcheck
EQCHECK_BUDGET_S := 1800

# The layout rules that name the netlist are read after this file.
.SECONDEXPANSION:
equivalence: $$(EQCHECK_NETLIST) $(SYNTH_NETLIST)
	@test -n "$(EQCHECK_NETLIST)" || { echo "equivalence: no layout netlist (mk/layout.mk)"; exit 1; }
	env EQ_LIBS="$(SLOW_LIBS)" SCAN_OUTPUTS="$(SCAN_OUTPUTS)" CONSTANTS="scan_en: 0" \
	  BUDGET_WALL_S=$(EQCHECK_BUDGET_S) \
	  $(PIN) tools/eqcheck/run.sh $(EQCHECK_NETLIST) $(SYNTH_STAGES) $(EQCHECK_DIR)

# Equivalence of the ECO netlist with the frozen design, register by register
# Give ECO_EQ_NETLIST=FILE to prove another routed netlist. The metal levels are proved
# against the synthesized netlist and RTL of the patched design in the same way.
ECO_EQ_NETLIST ?= build/$(TOP)_eco/6_final.v
ECO_EQ_GOLDEN ?= $(SYNTH_NETLIST)
ECO_EQ_DESIGN ?= design.json
ECO_EQ_DIR ?= build/$(TOP)_eco/equivalence
METAL_EQ_NETLIST ?= build/$(TOP)_metal/6_final.v
METAL_EQ_GOLDEN ?= build/$(TOP)_metal/synth/$(TOP).v
METAL_EQ_DESIGN ?= build/$(TOP)_metal/design.json
METAL_EQ_DIR ?= build/$(TOP)_metal/equivalence
ECO_METAL_EQ_NETLIST ?= build/$(TOP)_eco_metal/6_final.v
ECO_METAL_EQ_GOLDEN ?= $(METAL_EQ_GOLDEN)
ECO_METAL_EQ_DESIGN ?= $(METAL_EQ_DESIGN)
ECO_METAL_EQ_DIR ?= build/$(TOP)_eco_metal/equivalence
ECO_EQ_CONE_LIMIT := 1000
ECO_EQ_LATCHES := scan_lockup_latch/D/Q

# cone_proof NAME, NETLIST, GOLDEN, DESIGN, DIR
# Spare cells are recognized by the layout's settings (SPARE_GROUP, TIE_LOW, TIE_FANOUT).
define cone_proof
	env EQ_LABEL=$(1) EQ_LIBS="$(SLOW_LIBS)" SCAN_OUTPUTS="$(SCAN_OUTPUTS)" CONSTANTS="scan_en: 0, scan_mode: 0" \
	  SCAN_ONLY_LATCHES="$(ECO_EQ_LATCHES)" CONE_LIMIT=$(ECO_EQ_CONE_LIMIT) BUDGET_WALL_S=$(EQCHECK_BUDGET_S) \
	  DESIGN_JSON=$(4) SPARE_GROUP="$(SPARE_GROUP)" SPARE_TIE="$(TIE_LOW)" SPARE_TIE_FANOUT="$(TIE_FANOUT)" \
	  $(PIN) tools/eqcheck/eco_run.sh $(2) $(3) $(5)
endef

.PHONY: eco-equivalence metal-equivalence eco-metal-equivalence
eco-equivalence: $(ECO_EQ_GOLDEN) $(ECO_EQ_NETLIST) $(ECO_EQ_DESIGN)
	$(call cone_proof,eco-equivalence,$(ECO_EQ_NETLIST),$(ECO_EQ_GOLDEN),$(ECO_EQ_DESIGN),$(ECO_EQ_DIR))

metal-equivalence: $(METAL_EQ_GOLDEN) $(METAL_EQ_NETLIST) $(METAL_EQ_DESIGN)
	$(call cone_proof,metal-equivalence,$(METAL_EQ_NETLIST),$(METAL_EQ_GOLDEN),$(METAL_EQ_DESIGN),$(METAL_EQ_DIR))

eco-metal-equivalence: $(ECO_METAL_EQ_GOLDEN) $(ECO_METAL_EQ_NETLIST) $(ECO_METAL_EQ_DESIGN)
	$(call cone_proof,eco-metal-equivalence,$(ECO_METAL_EQ_NETLIST),$(ECO_METAL_EQ_GOLDEN),$(ECO_METAL_EQ_DESIGN),$(ECO_METAL_EQ_DIR))

# Simulation command lines of the testbench and the model
-include tools/bench.mk

# Four-state run of a routed netlist, with the cells' models and no timing blocks
bench_gate_xcheck_command = poppy sim -f $(1) --top $(BENCH_TOP) --threads 4 --seed 1 -nospecify \
  +test=xcheck +period_ns=$(BENCH_PERIOD_NS)
