# Dual-core derivative

# The level is laid out from synthesis in its own outline, from the counter-patched
# copy of the RTL and testbench (mk/patch.mk). Its rules are the base's, run by a
# second make with LEVEL set (flow/settings_dual.mk holds its settings); the targets
# below call that make.
DUAL_CONFIG := signoff/$(DUAL_LEVEL).toml
DUAL_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) LEVEL=$(DUAL_LEVEL)

.PHONY: ci-dual-signoff

# Steps of the level, each run by the level's make
# A step that its make marks open keeps the mark under this make's name for it.
DUAL_STEPS := signoff-run signoff-floorplan signoff-cell-count signoff-route-overflow signoff-clock-tree \
  scan-shift gate-xcheck pin-order fill-order

$(addprefix $(DUAL_LEVEL)-,$(DUAL_STEPS) synth place route final gds layout-picture route-pictures placed-classes \
  timing-classes scan-shift-bad): $(DUAL_LEVEL)-%: FORCE
	@rm -f $(OPEN_DIR)/$*
	@$(DUAL_MAKE) $*
	@if [ -f $(OPEN_DIR)/$* ]; then mkdir -p $(OPEN_DIR); mv -f $(OPEN_DIR)/$* $(OPEN_DIR)/$@; fi

DUAL_SIGNOFF_STEPS := $(addprefix $(DUAL_LEVEL)-,$(DUAL_STEPS)) handoff-$(DUAL_LEVEL) handoff-check-$(DUAL_LEVEL)

# Continuous integration: the sign-off's source checks and testbench on the patched copy
ci-dual-signoff: $(METAL_DESIGN)
	signoff run $(DUAL_CONFIG) --only lock,design,bench -j $(THREADS) --out build/ci/dual-signoff
