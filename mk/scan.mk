# Scan shift simulation

include tools/scan.mk

SCAN_SIM_DIR := $(WORK)/scan-sim
SCAN_CELL_MODELS := $(SCAN_SIM_DIR)/cells.v
SCAN_SRAM_MODELS := $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/verilog/$(sram).v)
SCAN_SHIFT = python3 scripts/scan_shift/scan_shift.py --chains $(SCAN_CHAIN_FILE) \
  --cells $(SCAN_CELL_MODELS) $(addprefix --sram-model ,$(SCAN_SRAM_MODELS)) \
  --simulate '$(scan_shift_command)'
SCAN_BREAKS := cut swap

.PHONY: scan-shift scan-shift-stitched scan-shift-bad

# Read the cells' functions from Liberty
# Cells without a function, such as the clock gate, are left out and modelled by hand.
$(SCAN_CELL_MODELS): $(STDCELL_SLOW_LIB)
	mkdir -p $(@D)
	$(PIN) yosys -q -p 'read_liberty -ignore_miss_func $<; write_verilog -noattr $@'

# Shift every chain of the routed netlist
scan-shift: $(FINAL_NETLIST) $(SCAN_CHAIN_FILE) $(SCAN_CELL_MODELS)
	$(call own_check,$(CHECK_PREFIX)scan_shift,$(SCAN_SHIFT) --netlist $(FINAL_NETLIST) --work $(SCAN_SIM_DIR)/final)

# Shift every chain of the netlist written after the stitch
scan-shift-stitched: $(EQCHECK_NETLIST) $(SCAN_CHAIN_FILE) $(SCAN_CELL_MODELS)
	$(SCAN_SHIFT) --netlist $(EQCHECK_NETLIST) --work $(SCAN_SIM_DIR)/stitched

# Break one chain of the routed netlist in each way and expect exactly its chains to fail
scan-shift-bad: $(FINAL_NETLIST) $(SCAN_CHAIN_FILE) $(SCAN_CELL_MODELS)
	@for mode in $(SCAN_BREAKS); do \
	  dir=$(SCAN_SIM_DIR)/bad_$$mode; \
	  echo "scan-shift-bad: $$mode"; \
	  python3 tests/cases/scan/break_chain.py --netlist $(FINAL_NETLIST) --chains $(SCAN_CHAIN_FILE) \
	    --mode $$mode --out $$dir/$(TOP).v --expect $$dir/expected.txt || exit 2; \
	  { $(SCAN_SHIFT) --netlist $$dir/$(TOP).v --work $$dir/sim; echo $$? > $$dir/status; } | tee $$dir/scan_shift.log; \
	  expected=$$(cat $$dir/expected.txt); \
	  if [ "$$(cat $$dir/status)" -eq 1 ] && grep -q "chains failing in simulation: $$expected$$" $$dir/scan_shift.log; then \
	    echo "scan-shift-bad: $$mode failed as it must, in chains $$expected"; \
	  else \
	    echo "scan-shift-bad: $$mode was not caught (exit $$(cat $$dir/status), chains $$expected expected to fail)"; exit 1; \
	  fi; \
	done
