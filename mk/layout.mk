# Layout stages through detailed placement

include flow/settings.mk
LAYOUT_SETTINGS := flow/settings.mk
ifeq ($(LEVEL),$(SPEED_LEVEL))
include flow/settings_130.mk
LAYOUT_SETTINGS += flow/settings_130.mk
endif
FLOORPLAN_SCRIPT := floorplan
ifeq ($(LEVEL),$(DUAL_LEVEL))
include flow/settings_dual.mk
LAYOUT_SETTINGS += flow/settings_dual.mk
FLOORPLAN_SCRIPT := floorplan_dual
endif
ifeq ($(LEVEL),$(SIZE_LEVEL))
include flow/settings_32k.mk
LAYOUT_SETTINGS += flow/settings_32k.mk
FLOORPLAN_SCRIPT := floorplan_32k
endif

LAYOUT_LOGS := $(BUILD)/logs
export REPORTS_DIR := $(BUILD)/reports

FLOORPLAN_DB := $(BUILD)/2_1_floorplan.odb
SCAN_SWAP_DB := $(BUILD)/2_2_scan_swap.odb
READ_STRIP_DB := $(BUILD)/2_2_read_strip.odb
READ_STRIP_LEVELS := $(SPEED_LEVEL) $(SIZE_LEVEL)
POWER_INPUT := $(if $(filter $(READ_STRIP_LEVELS),$(LEVEL)),$(READ_STRIP_DB),$(SCAN_SWAP_DB))
POWER_DB := $(BUILD)/2_3_power.odb
WIRELENGTH_PLACE_DB := $(BUILD)/3_1_wirelength_place.odb
SPARES_DB := $(BUILD)/3_1_spares.odb
GLOBAL_PLACE_DB := $(BUILD)/3_1_global_place.odb
STITCHED_DB := $(BUILD)/3_2_scan_stitch.odb
STITCHED_ODB := $(STITCHED_DB)
STITCHED_DEF := $(BUILD)/3_2_scan_stitch.def
EQCHECK_NETLIST := $(BUILD)/3_2_scan_stitch.v
SCAN_CHAIN_FILE := $(BUILD)/3_2_scan_chains.txt
DETAIL_PLACE_DB := $(BUILD)/3_3_detail_place.odb
DETAIL_PLACE_DEF := $(BUILD)/3_3_detail_place.def
LAYOUT_PICTURE := $(BUILD)/reports/placement.png

export SCAN_CHAIN_FILE

LAYOUT_COMMON := flow/common.tcl $(LAYOUT_SETTINGS) $(FUNC_SDC) $(filter constraints/$(TOP)_func_common.sdc,$(SDC_FILES)) constraints/$(TOP)_ports.sdc

.PHONY: floorplan layout-picture

floorplan: $(POWER_DB)
layout-picture: $(LAYOUT_PICTURE)

# run_stage SCRIPT, DATABASE, ENVIRONMENT
# The router's log goes to logs/SCRIPT.log, and the stage's own progress lines to the terminal.
define run_stage
	@mkdir -p $(BUILD) $(LAYOUT_LOGS)
	@echo "layout: $(1)"
	@{ env OUT_DB=$(2) SDC_FILE=$(FUNC_SDC) $(3) $(PNR) flow/$(1).tcl; echo $$? > $(LAYOUT_LOGS)/$(1).status; } \
	  2>&1 | tee $(LAYOUT_LOGS)/$(1).log | grep --line-buffered '^\[[0-9:]*\]'; \
	  status=$$(cat $(LAYOUT_LOGS)/$(1).status); \
	  if [ "$$status" != 0 ]; then tail -20 $(LAYOUT_LOGS)/$(1).log; rm -f $(2); exit 1; fi
endef

# Each stage is redone when the contents of its inputs change
$(eval $(call content_stamp,layout_floorplan,$(SYNTH_NETLIST) flow/$(FLOORPLAN_SCRIPT).tcl $(PIN_ORDER) $(LAYOUT_COMMON),$(THREADS)))
$(eval $(call content_stamp,layout_scan_swap,$(FLOORPLAN_DB) flow/scan_swap.tcl $(LAYOUT_COMMON),$(THREADS)))
$(eval $(call content_stamp,layout_power,$(POWER_INPUT) flow/power.tcl $(LAYOUT_COMMON),$(THREADS)))
$(eval $(call content_stamp,layout_wirelength_place,$(POWER_DB) flow/wirelength_place.tcl $(LAYOUT_COMMON),$(THREADS)))
$(eval $(call content_stamp,layout_spares,$(WIRELENGTH_PLACE_DB) flow/spares.tcl $(LAYOUT_COMMON),$(THREADS)))
$(eval $(call content_stamp,layout_global_place,$(SPARES_DB) flow/global_place.tcl $(LAYOUT_COMMON),$(THREADS)))
$(eval $(call content_stamp,layout_scan_stitch,$(GLOBAL_PLACE_DB) flow/scan_stitch.tcl $(LAYOUT_COMMON),$(THREADS)))
$(eval $(call content_stamp,layout_detail_place,$(STITCHED_DB) flow/detail_place.tcl $(LAYOUT_COMMON),$(THREADS)))

$(FLOORPLAN_DB): $(STAMPS)/layout_floorplan.sha256
	$(call run_stage,$(FLOORPLAN_SCRIPT),$@,NETLIST=$(SYNTH_NETLIST))

$(SCAN_SWAP_DB): $(STAMPS)/layout_scan_swap.sha256
	$(call run_stage,scan_swap,$@,IN_DB=$(FLOORPLAN_DB))

# Read-bank strips of the speed grade and the 32 KB derivative, between the scan swap
# and the power grid
ifneq ($(filter $(READ_STRIP_LEVELS),$(LEVEL)),)
$(eval $(call content_stamp,layout_read_strip,$(SCAN_SWAP_DB) flow/read_strip.tcl $(LAYOUT_COMMON),$(THREADS)))

$(READ_STRIP_DB): $(STAMPS)/layout_read_strip.sha256
	$(call run_stage,read_strip,$@,IN_DB=$(SCAN_SWAP_DB))
endif

$(POWER_DB): $(STAMPS)/layout_power.sha256
	$(call run_stage,power,$@,IN_DB=$(POWER_INPUT))

$(WIRELENGTH_PLACE_DB): $(STAMPS)/layout_wirelength_place.sha256
	$(call run_stage,wirelength_place,$@,IN_DB=$(POWER_DB))

$(SPARES_DB): $(STAMPS)/layout_spares.sha256
	$(call run_stage,spares,$@,IN_DB=$(WIRELENGTH_PLACE_DB))

$(GLOBAL_PLACE_DB): $(STAMPS)/layout_global_place.sha256
	$(call run_stage,global_place,$@,IN_DB=$(SPARES_DB))

$(STITCHED_DB) $(STITCHED_DEF) $(EQCHECK_NETLIST) $(SCAN_CHAIN_FILE) &: $(STAMPS)/layout_scan_stitch.sha256
	$(call run_stage,scan_stitch,$(STITCHED_DB),IN_DB=$(GLOBAL_PLACE_DB) OUT_DEF=$(STITCHED_DEF) OUT_NETLIST=$(EQCHECK_NETLIST))

$(DETAIL_PLACE_DB) $(DETAIL_PLACE_DEF) &: $(STAMPS)/layout_detail_place.sha256
	$(call run_stage,detail_place,$(DETAIL_PLACE_DB),IN_DB=$(STITCHED_DB) OUT_DEF=$(DETAIL_PLACE_DEF))

# Draw the placement from its DEF
$(LAYOUT_PICTURE): $(DETAIL_PLACE_DEF) scripts/layout_picture.tcl
	@mkdir -p $(@D)
	env DEF=$< PICTURE=$@ QT_QPA_PLATFORM=offscreen openroad -exit -no_splash scripts/layout_picture.tcl \
	  > $(LAYOUT_LOGS)/layout_picture.log 2>&1 || { tail -20 $(LAYOUT_LOGS)/layout_picture.log; exit 1; }
