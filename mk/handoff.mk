# Hand-off views of each revision

# Revisions
# Each revision's routed layout stands in build/REVISION/ under the same file names,
# and its functional constraints and pin-order file are named after it.
# A metal level and the ReadOnce level keep their start's constraints and pin order,
# the speed grade takes its own constraints and the ECO revision's pin order, and the
# dual-core and 32 KB derivatives have their own of both.
HANDOFF_REVISIONS := l1d l1d_eco l1d_metal l1d_eco_metal $(SPEED_LEVEL) $(DUAL_LEVEL) $(TOP)_eco_readonce $(SIZE_LEVEL)
HANDOFF_DIR := build/handoff
HANDOFF_WORK := build/handoff-work
HANDOFF_SDC := $(wildcard constraints/*.sdc)
handoff_source = build/$(1)
handoff_start = $(patsubst %_readonce,%,$(patsubst %_metal,%,$(1)))
handoff_func_sdc = constraints/$(call handoff_start,$(1))_func.sdc
handoff_pins = constraints/$(if $(filter $(SPEED_LEVEL),$(1)),$(TOP)_eco,$(call handoff_start,$(1)))_pins.txt

# Corners
# The typical corner serves the hand-off views alone. Sign-off extracts the slow corner
# with 12% more and the fast corner with 12% less wire capacitance than nominal.
export VIEW_CORNERS := slow typ fast
TYP_LIBS := $(dir $(STDCELL_SLOW_LIB))sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach sram,$(SRAMS),$(dir $(firstword $(SRAM_SLOW_LIBS)))$(sram)_typ_1p20V_25C.lib)
VIEW_LIBS_slow = $(SLOW_LIBS)
VIEW_LIBS_typ = $(TYP_LIBS)
VIEW_LIBS_fast = $(FAST_LIBS)
# view_libs CORNER, REVISION: the 32 KB derivative's data macros are the 1024x64
view_libs = $(if $(filter $(SIZE_LEVEL),$(2)),$(subst _512x64_,_1024x64_,$(VIEW_LIBS_$(1))),$(VIEW_LIBS_$(1)))
VIEW_CAP_SCALE_slow := 1.12
VIEW_CAP_SCALE_typ := 1
VIEW_CAP_SCALE_fast := 0.88

.PHONY: handoff handoff-check views $(foreach revision,$(HANDOFF_REVISIONS),handoff-$(revision) handoff-check-$(revision))

handoff: $(foreach revision,$(HANDOFF_REVISIONS),handoff-$(revision))
handoff-check: $(foreach revision,$(HANDOFF_REVISIONS),handoff-check-$(revision))

# The base revision's views, as make signoff builds them
views: handoff-l1d

# handoff_rules REVISION
# The views are written one corner a session, the first corner's session also writing
# the abstract, both netlists and the constraints of both modes. The routed database,
# DEF and GDS are copied beside them, and the manifest lists every file with its
# SHA-256 and the commit that the views were built from.
define handoff_rules
$$(eval $$(call content_stamp,handoff_$(1),$(call handoff_source,$(1))/6_final.odb $(call handoff_source,$(1))/6_final.def \
  $(call handoff_source,$(1))/6_final.gds $(call handoff_pins,$(1)) flow/views.tcl flow/common.tcl flow/corners.tcl $(HANDOFF_SDC),\
  $(VIEW_CORNERS) $(VIEW_CAP_SCALE_slow) $(VIEW_CAP_SCALE_typ) $(VIEW_CAP_SCALE_fast) $(TYP_LIBS) $$$$(RCX_RULES)))

handoff-$(1): $(HANDOFF_DIR)/$(1)/manifest.txt

$(HANDOFF_DIR)/$(1)/manifest.txt: $(STAMPS)/handoff_$(1).sha256
	@rm -rf $(HANDOFF_DIR)/$(1) $(HANDOFF_WORK)/$(1)
	@mkdir -p $(HANDOFF_DIR)/$(1) $(HANDOFF_WORK)/$(1)
	@first=1; for corner in $(VIEW_CORNERS); do \
	  case $$$$corner in \
	    slow) libs="$$(call view_libs,slow,$(1))"; scale=$(VIEW_CAP_SCALE_slow);; \
	    typ) libs="$$(call view_libs,typ,$(1))"; scale=$(VIEW_CAP_SCALE_typ);; \
	    fast) libs="$$(call view_libs,fast,$(1))"; scale=$(VIEW_CAP_SCALE_fast);; \
	  esac; \
	  echo "handoff $(1): views at $$$$corner"; \
	  env IN_DB=$(call handoff_source,$(1))/6_final.odb SDC_FILE=$(call handoff_func_sdc,$(1)) \
	    VIEW_CORNER=$$$$corner VIEW_LIBS="$$$$libs" VIEW_CAP_SCALE=$$$$scale VIEW_FIRST=$$$$first \
	    VIEW_DIR=$(HANDOFF_DIR)/$(1) VIEW_WORK=$(HANDOFF_WORK)/$(1) \
	    $$(PNR) flow/views.tcl > $(HANDOFF_WORK)/$(1)/views_$$$$corner.log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/$(1)/views_$$$$corner.log; exit 1; }; \
	  grep '^\[[0-9:]*\]' $(HANDOFF_WORK)/$(1)/views_$$$$corner.log; \
	  first=0; \
	done
	cp $(call handoff_source,$(1))/6_final.odb $(HANDOFF_DIR)/$(1)/$(TOP).odb
	cp $(call handoff_source,$(1))/6_final.def $(HANDOFF_DIR)/$(1)/$(TOP).def
	cp $(call handoff_source,$(1))/6_final.gds $(HANDOFF_DIR)/$(1)/$(TOP).gds
	cp $(call handoff_pins,$(1)) $(HANDOFF_DIR)/$(1)/
	@commit=$$$$(git rev-parse --short HEAD); \
	if [ -n "$$$$(git status --porcelain --untracked-files=no)" ]; then commit="$$$$commit+changes"; fi; \
	cd $(HANDOFF_DIR)/$(1) && { \
	  echo "# $(TOP) hand-off, revision $(1), built from commit $$$$commit"; \
	  for file in $$$$(ls | grep -v '^manifest.txt$$$$'); do \
	    echo "$$$$(sha256sum $$$$file | cut -d' ' -f1)  $$$$commit  $$$$file"; \
	  done; } > $(CURDIR)/$(HANDOFF_WORK)/$(1)/manifest.txt && mv $(CURDIR)/$(HANDOFF_WORK)/$(1)/manifest.txt manifest.txt
	@echo "handoff $(1): $$$$(($$$$(wc -l < $(HANDOFF_DIR)/$(1)/manifest.txt) - 1)) files in $(HANDOFF_DIR)/$(1)"

# Compare the timing models with the routed paths, and the abstract with the routed DEF
handoff-check-$(1): $(HANDOFF_DIR)/$(1)/manifest.txt
	$$(call own_check,check_liberty_$(1),$$(PIN) python3 scripts/check_liberty.py \
	  --netlist $(HANDOFF_DIR)/$(1)/$(TOP).v --sdc $(HANDOFF_DIR)/$(1)/$(TOP)_func.sdc \
	  $$(foreach corner,$(VIEW_CORNERS),--model $$(corner)=$(HANDOFF_DIR)/$(1)/$(TOP)_$$(corner).lib \
	    --spef $$(corner)=$(HANDOFF_DIR)/$(1)/$(TOP)_$$(corner).spef --libs $$(corner)="$$(call view_libs,$$(corner),$(1))") \
	  --save $(HANDOFF_WORK)/$(1)/liberty_paths.txt)
	$$(call own_check,check_abstract_$(1),python3 scripts/check_abstract.py \
	  --lef $(HANDOFF_DIR)/$(1)/$(TOP).lef --def $(HANDOFF_DIR)/$(1)/$(TOP).def --tech-lef $(TECH_LEF))
endef

$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(call handoff_rules,$(revision))))
