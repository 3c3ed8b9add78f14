# Tool commands of the ReadOnce level

# Synthesis of the ReadOnce copy, as patch.mk runs it for the counter copy
$(eval $(call readonce_stamp,readonce_synth,$(READONCE_RTL_FILES) $(SDC_FILES) $(SYNTH_SCRIPT),$(SYNTH_SETTINGS)))

$(READONCE_SYNTH_NETLIST): $(READONCE_STAMPS)/readonce_synth.sha256
	rm -rf $(READONCE_SYNTH_DIR)
	mkdir -p $(READONCE_SYNTH_DIR)
	@echo "readonce-synth: $(TOP) from $(words $(READONCE_RTL_FILES)) patched RTL files"
	env RTL_FILES="$(READONCE_RTL_FILES)" SYNTH_DIR=$(READONCE_SYNTH_DIR) SYNTH_LIBS="$(SLOW_LIBS)" \
	  SYNTH_DONT_USE="$(SYNTH_DONT_USE)" CLOCK_GATE_CELL=$(CLOCK_GATE_CELL) SYNTH_SDC=$(FUNC_SDC) \
	  SIGNOFF_SDC_DIR=/opt/signoff $(PIN) gatesyn $(SYNTH_SCRIPT) > $(READONCE_SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(READONCE_SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(READONCE_SYNTH_DIR)/synth.log
	@cat $(READONCE_SYNTH_DIR)/counts.txt

# Equivalence of the level's routed netlist with the ReadOnce synthesis, cone by cone
READONCE_EQ_DIR := $(READONCE_BUILD)/equivalence
READONCE_EQ_BEFORE_DIR := $(READONCE_BUILD)/equivalence_before

.PHONY: readonce-equivalence readonce-equivalence-before readonce-edit-table
readonce-equivalence: $(READONCE_SYNTH_NETLIST) $(READONCE_FINAL_NETLIST) $(READONCE_DESIGN)
	$(call cone_proof,readonce-equivalence,$(READONCE_FINAL_NETLIST),$(READONCE_SYNTH_NETLIST),$(READONCE_DESIGN),$(READONCE_EQ_DIR))

# The same proof on the unedited netlist of the start, which must fail at exactly the
# registers of the edit table. The proof's own exit is ignored; the table check judges.
$(READONCE_EQ_BEFORE_DIR)/cones/report.json: $(READONCE_SYNTH_NETLIST) $(READONCE_START)/6_final.v $(READONCE_DESIGN)
	-$(call cone_proof,readonce-equivalence-before,$(READONCE_START)/6_final.v,$(READONCE_SYNTH_NETLIST),$(READONCE_DESIGN),$(READONCE_EQ_BEFORE_DIR))
	@test -f $@ || { echo "readonce-equivalence-before: the proof wrote no report"; exit 2; }

readonce-equivalence-before: $(READONCE_EQ_BEFORE_DIR)/cones/report.json

readonce-edit-table: $(READONCE_EQ_BEFORE_DIR)/cones/report.json $(READONCE_EDITS)
	python3 tools/eqcheck/failing_points.py --report $< --out $(READONCE_EQ_BEFORE_DIR)/failing_points.txt
	$(call own_check,readonce_edit_table,python3 scripts/check_edit_table.py \
	  --points $(READONCE_EQ_BEFORE_DIR)/failing_points.txt --edits $(READONCE_EDITS))
