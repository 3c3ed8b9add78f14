# Tool commands of the patched design

# Synthesis of the patched copy, as tools.mk runs it for the frozen RTL
$(eval $(call metal_stamp,metal_synth,$(METAL_RTL_FILES) $(SDC_FILES) $(SYNTH_SCRIPT),$(SYNTH_SETTINGS)))

$(METAL_SYNTH_NETLIST): $(METAL_STAMPS)/metal_synth.sha256
	rm -rf $(METAL_SYNTH_DIR)
	mkdir -p $(METAL_SYNTH_DIR)
	@echo "metal-synth: $(TOP) from $(words $(METAL_RTL_FILES)) patched RTL files"
	env RTL_FILES="$(METAL_RTL_FILES)" SYNTH_DIR=$(METAL_SYNTH_DIR) SYNTH_LIBS="$(SLOW_LIBS)" \
	  SYNTH_DONT_USE="$(SYNTH_DONT_USE)" CLOCK_GATE_CELL=$(CLOCK_GATE_CELL) SYNTH_SDC=$(FUNC_SDC) \
	  SIGNOFF_SDC_DIR=/opt/signoff $(PIN) gatesyn $(SYNTH_SCRIPT) > $(METAL_SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(METAL_SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(METAL_SYNTH_DIR)/synth.log
	@cat $(METAL_SYNTH_DIR)/counts.txt

# Simulator command line of the patched design's runs
# metal_bench_command FILE LIST, TOP, PLUSARGS
metal_bench_command = $(PIN) poppy sim -f $(1) --top $(2) --threads 4 --seed 1 $(3) +period_ns=$(BENCH_PERIOD_NS)
