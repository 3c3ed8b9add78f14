# 32 KB derivative

# The level's design is a copy of the RTL, reference model, testbench and protocol
# models, to which the counter patch, the ReadOnce patch and eco/size_32k.patch are
# applied in turn. The frozen files and the seven earlier levels' copies stay as they
# are. The size patch holds the protocol models alone so far.
SIZE_BUILD := build/$(SIZE_LEVEL)
SIZE_STAMPS := $(SIZE_BUILD)/stamps
SIZE_DESIGN := $(SIZE_BUILD)/design.json
SIZE_PATCHES := eco/snoop_count.patch eco/readonce.patch eco/size_32k.patch
SIZE_PLUSARGS := +test=snoop_count +test=readonce
SIZE_SOURCES := $(METAL_RTL_SOURCES) $(METAL_BENCH_SOURCES) model/l1d_pipeline.m model/l1d_messages.m model/README.rst
SIZE_RTL_SOURCES := $(METAL_RTL_SOURCES)
SIZE_RTL_FILES := $(addprefix $(SIZE_COPY)/,$(SIZE_RTL_SOURCES))
SIZE_BENCH_FILES := $(addprefix $(SIZE_COPY)/,$(METAL_BENCH_SOURCES))
SIZE_COPY_FILES := $(SIZE_RTL_FILES) $(SIZE_BENCH_FILES) $(addprefix $(SIZE_COPY)/,model/l1d_pipeline.m model/l1d_messages.m model/README.rst)

.PHONY: size-design size-model size-model-faults

# Keep the level's stamps in its own folder
size_stamp = $(subst $(STAMPS)/,$(SIZE_STAMPS)/,$(call content_stamp,$(1),$(2),$(3)))

# Patched copy
$(eval $(call size_stamp,size_design,design.json $(SIZE_SOURCES) $(SIZE_PATCHES) eco/metal_design.py,\
  $(SIZE_PLUSARGS)))

$(SIZE_DESIGN) $(SIZE_COPY_FILES) &: $(SIZE_STAMPS)/size_design.sha256
	rm -rf $(SIZE_COPY)
	mkdir -p $(SIZE_COPY)
	cp --parents $(SIZE_SOURCES) $(SIZE_COPY)
	for patch in $(SIZE_PATCHES); do \
	  echo "size-design: $$patch"; \
	  patch -d $(SIZE_COPY) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	python3 eco/metal_design.py --design design.json --copy $(SIZE_COPY) \
	  $(addprefix --plusargs ,$(SIZE_PLUSARGS)) --out $(SIZE_DESIGN)

size-design: $(SIZE_DESIGN)

# Protocol models of the copy, with four colours and two banks
# The faults after those of the ReadOnce level are the copy's own (model/README.rst of
# the copy).
SIZE_MODEL = $(MAKE) --no-print-directory -f mk/model.mk MODEL_DIR=$(abspath $(SIZE_COPY))/model \
  MODEL_BUILD=$(abspath $(SIZE_BUILD))/model MODEL_FAULTS_l1d_messages="$(SIZE_MODEL_FAULTS_MESSAGES)" \
  MODEL_FAULTS_l1d_pipeline="$(SIZE_MODEL_FAULTS_PIPELINE)"
SIZE_MODEL_FAULTS_MESSAGES := 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17
SIZE_MODEL_FAULTS_PIPELINE := 1 2 3 4 5 6 7 8 9 11 12 13 14 15 16 17 18 19 20

size-model: $(SIZE_DESIGN)
	$(SIZE_MODEL) model

size-model-faults: $(SIZE_DESIGN)
	$(SIZE_MODEL) model-faults
