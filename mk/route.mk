# Layout stages after placement

# Clock tree
# A leaf takes eight sinks, the cells' fanout limit. The diameter is wide on purpose:
# the tree builder fills clusters greedily, and at 100 um its leaves averaged five
# sinks and the tree took a third more buffers.
export CTS_BUFFERS := sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export CTS_ROOT_BUFFER := sg13g2_buf_16
export CTS_CLUSTER_SIZE := 8
export CTS_CLUSTER_DIAMETER := 250

# Repair
# Delay cells (HOLD_CELLS) serve hold repair alone. Latches, clock gates and the
# rest of the placement's list stay out. The stages after placement estimate wires
# with RC_CALIBRATION, fitted to sign-off's extraction, and the margins below are
# what those estimates missed sign-off by (runs/rc_correlation.rst): SETUP_MARGIN
# (ns) at global route, SLEW_MARGIN (%) the SRAM inputs' detour allowance, and
# REPAIR_MAX_SLEW less SLEW_MARGIN a 2.0 ns limit for the other nets.
export RC_CALIBRATION := flow/rc_calibration.tcl
export HOLD_CELLS := sg13g2_dlygate*
export ROUTE_DONT_USE := sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_antennanp \
  sg13g2_ebufn* sg13g2_einvn* sg13g2_dlh* sg13g2_dll* sg13g2_fill* sg13g2_decap* sg13g2_sdfbbp_1 \
  $(HOLD_CELLS)
export SLEW_MARGIN := 11
export CAP_MARGIN := 20
export REPAIR_MAX_SLEW := 2.25
export SETUP_MARGIN := 0.25
# Sign-off read 10 ps of hold at fast in shift with a margin of 0.03 ns.
export HOLD_MARGIN := 0.05
export HOLD_SRAM_MARGIN := 0.1
export HOLD_BUFFER_PERCENT := 10

# Routing (layers and adjustments are in flow/settings.mk)
# Detailed routing starts only if setup at global route misses by no more than
# ROUTE_SETUP_LIMIT (ns), and stops after ROUTE_TIME_LIMIT.
export ROUTE_SETUP_LIMIT := -0.2
export ANTENNA_CELL := sg13g2_antennanp
export ANTENNA_MARGIN := 10
export ANTENNA_ROUNDS := 3
export DETAIL_ROUTE_ITERATIONS := 64
export ROUTE_MAX_VIOLATIONS := 0
ROUTE_TIME_LIMIT := 30m

# Finish
export FILL_CELLS := sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export RCX_RULES := $(PLATFORM_DIR)/IHP_rcx_patterns.rules

# GDS
KLAYOUT_TECH := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyt
CELL_GDS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/gds/$(sram).gds)
PYTHON_EXE ?= python3

# Databases
CTS_DB := $(BUILD)/4_1_cts.odb
CLOCK_LEAD_DB := $(BUILD)/4_1_clock_lead.odb
LEAD_LEVELS := $(SPEED_LEVEL) $(SIZE_LEVEL)
REPAIR_INPUT := $(if $(filter $(LEAD_LEVELS),$(LEVEL)),$(CLOCK_LEAD_DB),$(CTS_DB))
REPAIR_DB := $(BUILD)/4_2_repair.odb
GLOBAL_ROUTE_DB := $(BUILD)/5_1_global_route.odb
GLOBAL_ROUTE_DEF := $(BUILD)/5_1_global_route.def
DETAIL_ROUTE_DB := $(BUILD)/5_2_detail_route.odb
LEAD_ECO_DB := $(BUILD)/5_3_lead_eco.odb
ROUTE_ECO_DB := $(BUILD)/5_3_route_eco.odb
ROUTE_ECO_INPUT := $(if $(filter $(SIZE_LEVEL),$(LEVEL)),$(LEAD_ECO_DB),$(DETAIL_ROUTE_DB))
FINISH_INPUT := $(if $(filter $(SPEED_LEVEL),$(LEVEL)),$(LEAD_ECO_DB),$(if $(filter $(DUAL_LEVEL) $(SIZE_LEVEL),$(LEVEL)),$(ROUTE_ECO_DB),$(DETAIL_ROUTE_DB)))
FINAL_DB := $(BUILD)/6_final.odb
FINAL_DEF := $(BUILD)/6_final.def
FINAL_NETLIST := $(BUILD)/6_final.v
FINAL_SDC := $(BUILD)/6_final.sdc
FINAL_GDS := $(BUILD)/6_final.gds
CONGESTION_PICTURE := $(BUILD)/reports/congestion.png
FINAL_PICTURE := $(BUILD)/reports/final.png
ROUTE_TIMING_DIR := build/flow-route/so-timing

.PHONY: cts repair global-route route final gds route-pictures route-timing rc-correlation timing-classes placed-classes

cts: $(CTS_DB)
repair: $(REPAIR_DB)
global-route: $(GLOBAL_ROUTE_DB)
route: $(DETAIL_ROUTE_DB)
final: $(FINAL_DEF)
gds: $(FINAL_GDS)
route-pictures: $(CONGESTION_PICTURE) $(FINAL_PICTURE)

# route_stage SCRIPT, DATABASE, ENVIRONMENT
# Each stage times the functional mode, and switches to scan shift for its hold
# repair. A stage that runs past ROUTE_TIME_LIMIT is stopped.
define route_stage
	@mkdir -p $(BUILD) $(LAYOUT_LOGS)
	@echo "layout: $(1)"
	@{ env OUT_DB=$(2) SDC_FILE=$(FUNC_SDC) $(3) timeout $(ROUTE_TIME_LIMIT) $(PNR) flow/$(1).tcl; \
	   echo $$? > $(LAYOUT_LOGS)/$(1).status; } \
	  2>&1 | tee $(LAYOUT_LOGS)/$(1).log | grep --line-buffered '^\[[0-9:]*\]'; \
	  status=$$(cat $(LAYOUT_LOGS)/$(1).status); \
	  if [ "$$status" != 0 ]; then tail -20 $(LAYOUT_LOGS)/$(1).log; rm -f $(2); exit 1; fi
endef

# Each stage is redone when the contents of its inputs or its settings change
ROUTE_COMMON := flow/common.tcl flow/corners.tcl $(RC_CALIBRATION) $(SDC_FILES)
ROUTE_KIT := $(SLOW_LIBS) $(FAST_LIBS) $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) $(THREADS) $(ROUTE_DONT_USE) \
  $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER)
CTS_SETTINGS := $(CTS_BUFFERS) $(CTS_ROOT_BUFFER) $(CTS_CLUSTER_SIZE) $(CTS_CLUSTER_DIAMETER) $(CTS_TOOL_ARGS)
REPAIR_SETTINGS := $(SLEW_MARGIN) $(CAP_MARGIN) $(REPAIR_MAX_SLEW) $(SETUP_MARGIN) $(HOLD_MARGIN) $(HOLD_SRAM_MARGIN) $(HOLD_BUFFER_PERCENT)
ROUTE_SETTINGS := $(ROUTING_ADJUSTMENTS) $(ROUTE_SETUP_LIMIT) $(ANTENNA_CELL) $(ANTENNA_MARGIN) $(ANTENNA_ROUNDS) \
  $(DETAIL_ROUTE_ITERATIONS) $(ROUTE_MAX_VIOLATIONS)
FINISH_SETTINGS := $(FILL_CELLS) $(RCX_RULES)
$(eval $(call content_stamp,route_cts,$(DETAIL_PLACE_DB) flow/cts.tcl $(ROUTE_COMMON),$(ROUTE_KIT) $(CTS_SETTINGS)))
$(eval $(call content_stamp,route_repair,$(REPAIR_INPUT) flow/repair.tcl $(ROUTE_COMMON),$(ROUTE_KIT) $(REPAIR_SETTINGS)))
$(eval $(call content_stamp,route_global_route,$(REPAIR_DB) flow/global_route.tcl $(ROUTE_COMMON),$(ROUTE_KIT) $(REPAIR_SETTINGS) $(ROUTE_SETTINGS)))
$(eval $(call content_stamp,route_detail_route,$(GLOBAL_ROUTE_DB) flow/detail_route.tcl $(ROUTE_COMMON),$(ROUTE_KIT) $(REPAIR_SETTINGS) $(ROUTE_SETTINGS) $(RCX_RULES)))
$(eval $(call content_stamp,route_finish,$(FINISH_INPUT) flow/finish.tcl $(ROUTE_COMMON),$(ROUTE_KIT) $(FINISH_SETTINGS)))
$(eval $(call content_stamp,route_gds,$(FINAL_DEF) flow/gds.py,$(KLAYOUT_TECH) $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) $(CELL_GDS)))

$(CTS_DB): $(STAMPS)/route_cts.sha256
	$(call route_stage,cts,$@,IN_DB=$(DETAIL_PLACE_DB) CTS_TOOL_ARGS="$(CTS_TOOL_ARGS)")

$(REPAIR_DB): $(STAMPS)/route_repair.sha256
	$(call route_stage,repair,$@,IN_DB=$(REPAIR_INPUT))

# Clock lead of the SRAMs of the speed grade and the 32 KB derivative, between the tree
# and the repair
ifneq ($(filter $(LEAD_LEVELS),$(LEVEL)),)
$(eval $(call content_stamp,route_clock_lead,$(CTS_DB) flow/clock_lead.tcl flow/lead.tcl $(ROUTE_COMMON),$(ROUTE_KIT) \
  $(CTS_SETTINGS) $(ROUTE_SETTINGS) $(MACRO_CLOCK_LEAD) $(TAG_CLOCK_LEAD) $(LEAD_TOLERANCE) $(READ_STRIP_MACROS) $(READ_STRIP_REGISTERS)))

$(CLOCK_LEAD_DB): $(STAMPS)/route_clock_lead.sha256
	$(call route_stage,clock_lead,$@,IN_DB=$(CTS_DB))

# The data macros' leads, set on the routed layout's extraction
$(eval $(call content_stamp,route_lead_eco,$(DETAIL_ROUTE_DB) flow/lead_eco.tcl flow/lead.tcl flow/eco_common.tcl $(ROUTE_COMMON),\
  $(ROUTE_KIT) $(REPAIR_SETTINGS) $(ROUTE_SETTINGS) $(RCX_RULES) $(ECO_CORNER_CAP) $(MACRO_CLOCK_LEAD) $(LEAD_GUARD) \
  $(LEAD_ECO_ROUNDS) $(LEAD_ECO_BUFFERS) $(READ_STRIP_MACROS) $(READ_STRIP_REGISTERS)))

$(LEAD_ECO_DB): $(STAMPS)/route_lead_eco.sha256
	$(call route_stage,lead_eco,$@,IN_DB=$(DETAIL_ROUTE_DB))
endif

# Last violations of the dual-core and 32 KB derivatives, repaired on the routed layout's
# extraction in rounds by the ECO revision's stage, with the clock tree held as built.
# The 32 KB derivative's stage follows its lead ECO.
ifneq ($(filter $(DUAL_LEVEL) $(SIZE_LEVEL),$(LEVEL)),)
$(eval $(call content_stamp,route_eco,$(ROUTE_ECO_INPUT) flow/eco_repair.tcl $(ECO_SCRIPTS) $(ROUTE_COMMON),\
  $(ROUTE_KIT) $(REPAIR_SETTINGS) $(ROUTE_SETTINGS) $(RCX_RULES) $(ECO_CORNER_CAP) $(ECO_SETUP_MARGIN) $(ECO_SLEW_MARGIN) \
  $(ECO_CAP_MARGIN) $(ECO_ROUNDS) $(ECO_CLOCK_KEEPOUT_RUN) $(ECO_CLOCK_KEEPOUT_GAP) $(ECO_CLOCK_KEEPOUT_MARGIN) \
  $(ECO_CLOCK_KEEPOUT_PIN) $(ECO_CLOCK_KEEPOUT_ROUNDS)))

$(ROUTE_ECO_DB): $(STAMPS)/route_eco.sha256
	$(call route_stage,eco_repair,$@,IN_DB=$(ROUTE_ECO_INPUT))
endif

$(GLOBAL_ROUTE_DB) $(GLOBAL_ROUTE_DEF) &: $(STAMPS)/route_global_route.sha256
	$(call route_stage,global_route,$(GLOBAL_ROUTE_DB),IN_DB=$(REPAIR_DB) OUT_DEF=$(GLOBAL_ROUTE_DEF))

$(DETAIL_ROUTE_DB): $(STAMPS)/route_detail_route.sha256
	$(call route_stage,detail_route,$@,IN_DB=$(GLOBAL_ROUTE_DB))

$(FINAL_DB) $(FINAL_DEF) $(FINAL_NETLIST) $(FINAL_SDC) &: $(STAMPS)/route_finish.sha256
	$(call route_stage,finish,$(FINAL_DB),IN_DB=$(FINISH_INPUT) OUT_DEF=$(FINAL_DEF) \
	  OUT_NETLIST=$(FINAL_NETLIST) OUT_SDC=$(FINAL_SDC))

# Stream the routed DEF with the kit's cell layouts
$(FINAL_GDS): $(STAMPS)/route_gds.sha256
	@echo "layout: gds"
	$(PIN) $(PYTHON_EXE) flow/gds.py --def $(FINAL_DEF) --lyt $(KLAYOUT_TECH) \
	  --lef $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) --cells $(CELL_GDS) --top $(TOP) --out $@.part \
	  > $(LAYOUT_LOGS)/gds.log 2>&1 || { tail -20 $(LAYOUT_LOGS)/gds.log; exit 1; }
	@grep '^gds:' $(LAYOUT_LOGS)/gds.log
	mv -f $@.part $@

# Draw the congestion after global routing, and the finished layout
$(CONGESTION_PICTURE): $(GLOBAL_ROUTE_DEF) flow/congestion_map.py
	@mkdir -p $(@D)
	$(PIN) $(PYTHON_EXE) flow/congestion_map.py --def $(GLOBAL_ROUTE_DEF) --lef $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) \
	  --report $(REPORTS_DIR)/global_route_congestion.rpt --out $@

$(FINAL_PICTURE): $(FINAL_DEF) scripts/layout_picture.tcl
	@mkdir -p $(@D) $(LAYOUT_LOGS)
	env DEF=$< PICTURE=$@ QT_QPA_PLATFORM=offscreen $(PIN) openroad -exit -no_splash scripts/layout_picture.tcl \
	  > $(LAYOUT_LOGS)/final_picture.log 2>&1 || { tail -20 $(LAYOUT_LOGS)/final_picture.log; exit 1; }

# Time the routed layout by the sign-off's slack and electrical checks alone
route-timing: $(FINAL_DEF) $(FINAL_GDS)
	signoff run $(CONFIG) --only slack,electrical --out $(ROUTE_TIMING_DIR) -j $(THREADS)

# Compare the flow's wire estimates and extraction with sign-off's, net by net
SIGNOFF_PARASITICS ?= build/signoff/$(TOP)/parasitics
RC_CORRELATION_DIR := $(BUILD)/rc_correlation
rc-correlation: $(FINAL_DB) $(FINAL_DEF) $(FINAL_SDC)
	$(PYTHON_EXE) scripts/rc_correlation.py --tool "$(PNR)" --layout $(FINAL_DB) --def $(FINAL_DEF) \
	  --sdc $(FINAL_SDC) --signoff $(SIGNOFF_PARASITICS) --calibration $(RC_CALIBRATION) --fit \
	  --out $(RC_CORRELATION_DIR)

# Slack of each class of path on the routed layout, with sign-off's extraction
TIMING_CLASSES := $(BUILD)/reports/timing_classes
timing-classes: $(FINAL_DEF) scripts/timing_classes.tcl
	@mkdir -p $(dir $(TIMING_CLASSES))
	@for corner in slow fast; do \
	  case $$corner in \
	    slow) libs="$(SLOW_LIBS)"; check=max; spef=$(SIGNOFF_DIR)/parasitics/slow_1p08V_125C.spef;; \
	    fast) libs="$(FAST_LIBS)"; check=min; spef=$(SIGNOFF_DIR)/parasitics/fast_1p32V_m40C.spef;; \
	  esac; \
	  test -f $$spef || { echo "timing-classes: no extraction $$spef (run the sign-off first)"; exit 2; }; \
	  env TC_LEFS="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)" TC_LIBS="$$libs" TC_DEF=$(FINAL_DEF) TC_SPEF=$$spef \
	    TC_SDC=$(FUNC_SDC) TC_CHECK=$$check TC_CORNER=$$corner $(PIN) openroad -no_splash -exit scripts/timing_classes.tcl \
	    > $(TIMING_CLASSES).$$corner 2>&1 || { tail -5 $(TIMING_CLASSES).$$corner; exit 1; }; \
	  grep '^class' $(TIMING_CLASSES).$$corner; \
	done

# Slack of each class of path before detailed routing, at slow, with wires estimated
# from placement on the repaired layout and from a fresh global route on the routed one
PLACED_CLASSES := $(BUILD)/reports/classes
placed-classes: $(REPAIR_DB) $(GLOBAL_ROUTE_DB) scripts/timing_classes.tcl
	@mkdir -p $(dir $(PLACED_CLASSES))
	@for wires in placement global_route; do \
	  case $$wires in \
	    placement) database=$(REPAIR_DB);; \
	    global_route) database=$(GLOBAL_ROUTE_DB);; \
	  esac; \
	  env TC_DB=$$database TC_WIRES=$$wires TC_LIBS="$(SLOW_LIBS)" TC_SDC=$(FUNC_SDC) TC_CHECK=max TC_CORNER=slow \
	    TC_RC="$(RC_SCRIPT) $(RC_CALIBRATION)" TC_LAYERS=$(MIN_ROUTING_LAYER)-$(MAX_ROUTING_LAYER) \
	    TC_ADJUSTMENTS="$(ROUTING_ADJUSTMENTS)" $(PNR) scripts/timing_classes.tcl \
	    > $(PLACED_CLASSES).$$wires 2>&1 || { tail -5 $(PLACED_CLASSES).$$wires; exit 1; }; \
	  grep '^class' $(PLACED_CLASSES).$$wires; \
	done
