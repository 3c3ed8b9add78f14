# Protocol models (Murphi, checked with rumur)

MODEL_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
MODEL_DIR := $(MODEL_ROOT)/model
MODEL_BUILD := $(MODEL_ROOT)/build/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
MODEL_CC ?= cc
MODEL_CFLAGS := -std=c11 -O2 -mcx16
RUMUR ?= rumur

MODEL_NAMES := l1d_messages l1d_pipeline l1d_pipeline_other_page

# the message model has no rule that fires every cycle, so a stuck state is a deadlock
MODEL_DEADLOCK_l1d_messages := stuck
MODEL_DEADLOCK_l1d_pipeline := off
MODEL_DEADLOCK_l1d_pipeline_other_page := off

MODEL_FAULTS_l1d_messages := 1 2 3 4 5 6 7 8 9 10 11 12
MODEL_FAULTS_l1d_pipeline := 1 2 3 4 5 6 7 8 9
MODEL_FAULTS_l1d_pipeline_other_page := 10

.PHONY: model model-faults
.SECONDARY: $(addprefix $(MODEL_BUILD)/,$(addsuffix .c,$(MODEL_NAMES)) $(addsuffix .verifier,$(MODEL_NAMES))) \
  $(MODEL_BUILD)/l1d_pipeline_other_page.m

model: $(addprefix $(MODEL_BUILD)/,$(addsuffix .pass,$(MODEL_NAMES)))

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m
	@command -v $(RUMUR) >/dev/null || { echo "model: $(RUMUR) not found (apt package rumur)"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --deadlock-detection $(MODEL_DEADLOCK_$*) --output $@ $<

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	@command -v $(RUMUR) >/dev/null || { echo "model: $(RUMUR) not found (apt package rumur)"; exit 1; }
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --deadlock-detection $(MODEL_DEADLOCK_$*) --output $@ $<

# Write the pipeline model's second configuration, with the other page
$(MODEL_BUILD)/l1d_pipeline_other_page.m: $(MODEL_DIR)/l1d_pipeline.m
	@mkdir -p $(MODEL_BUILD)
	sed 's/OTHER_PAGE : false;/OTHER_PAGE : true;/' $< > $@

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.verifier
	@echo "model: checking $* on $(MODEL_THREADS) threads"
	@rm -f $@
	@timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.log 2>&1; \
	status=$$?; \
	grep -E 'states, .* rules fired' $(MODEL_BUILD)/$*.log | sed 's/^[[:space:]]*/model: $* /'; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$*.log; then \
	  echo "model: $* FAILED (exit $$status), see $(MODEL_BUILD)/$*.log"; \
	  exit 1; \
	fi
	@touch $@
	@echo "model: $* passed"

# Each fault number breaks one rule, and its verifier must then report an error.
model-faults: $(MODEL_BUILD)/l1d_pipeline_other_page.m
	@command -v $(RUMUR) >/dev/null || { echo "model: $(RUMUR) not found (apt package rumur)"; exit 1; }
	@mkdir -p $(MODEL_BUILD)/faults
	@failed=0; \
	for name in $(MODEL_NAMES); do \
	  source=$(MODEL_DIR)/$$name.m; \
	  case $$name in \
	    l1d_messages) faults="$(MODEL_FAULTS_l1d_messages)"; deadlock=$(MODEL_DEADLOCK_l1d_messages) ;; \
	    l1d_pipeline) faults="$(MODEL_FAULTS_l1d_pipeline)"; deadlock=$(MODEL_DEADLOCK_l1d_pipeline) ;; \
	    l1d_pipeline_other_page) faults="$(MODEL_FAULTS_l1d_pipeline_other_page)"; \
	      deadlock=$(MODEL_DEADLOCK_l1d_pipeline_other_page); source=$(MODEL_BUILD)/$$name.m ;; \
	  esac; \
	  for fault in $$faults; do \
	    base=$(MODEL_BUILD)/faults/$$name.$$fault; \
	    sed "s/FAULT : 0;/FAULT : $$fault;/" $$source > $$base.m; \
	    $(RUMUR) --quiet --threads $(MODEL_THREADS) --deadlock-detection $$deadlock --output $$base.c $$base.m || exit 1; \
	    $(MODEL_CC) $(MODEL_CFLAGS) -o $$base.verifier $$base.c -lpthread || exit 1; \
	    timeout 900 $$base.verifier > $$base.log 2>&1; \
	    status=$$?; \
	    found=$$(awk '/violated/ { sub(/^[ \t]+/, ""); print; exit } /error trace for the error/ { getline; getline; sub(/^[ \t]+/, ""); print; exit }' $$base.log); \
	    if [ $$status -eq 1 ] && [ -n "$$found" ]; then \
	      echo "model: $$name fault $$fault caught: $$found"; \
	    else \
	      echo "model: $$name fault $$fault NOT caught (exit $$status)"; \
	      failed=1; \
	    fi; \
	  done; \
	done; \
	exit $$failed
