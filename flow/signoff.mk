# sign-off of every level
SIGNOFF_LOG := $(BUILD)/signoff-all.log
# the name of this run, given to the files of the hand-off
RELEASE_RUN ?= make-signoff
# cores of each sign-off run, and further options
SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?=
# The releases' layouts were made at 8 threads, and the placer and the router repeat a layout byte for
# byte at a fixed thread count, so every build of this target runs at 8, whatever THREADS is given.
RELEASE_THREADS := 8
BUILD_RELEASE = $(MAKE) THREADS=$(RELEASE_THREADS)

# The 1228.8 MHz grade is always judged by the release bars. The 1351.68 MHz grade is too, unless
# signoff/pending lists one of its rows, and its levels then end in SIGNOFF OPEN.
SIGNOFF_FLAGS_1228 := --release
SIGNOFF_FLAGS_1352 = $(if $(shell grep -s '^pvpu_[a-z]*_1352' signoff/pending),,--release)

signoff_grade = \
  step $(BUILD_RELEASE) GRADE=$(1) part-views top-final top-gds; \
  step $(SIGNOFF) run -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS_$(1)) $(SIGNOFF_FLAGS) signoff/pvpu_part$(2).toml; \
  step $(SIGNOFF) run -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS_$(1)) $(SIGNOFF_FLAGS) signoff/pvpu_top$(2).toml; \
  step $(BUILD_RELEASE) GRADE=$(1) checks checks-top ir-split flat-timing flat-timing-check power-report power-whole hold-gap; \
  step $(BUILD_RELEASE) GRADE=$(1) checks-negative top-floorplan-negative ir-split-negative; \
  step $(BUILD_RELEASE) GRADE=$(1) handoff handoff-negative HANDOFF_TOP_RUN=$(RELEASE_RUN) HANDOFF_PART_RUN=$(RELEASE_RUN)

# the rectangular derivative, around the 1228.8 MHz grade's partition, judged by the release bars
# unless signoff/pending lists its top
SIGNOFF_FLAGS_RECT = $(if $(shell grep -s '^pvpu_top_rect' signoff/pending),,--release)
signoff_rect = \
  step $(BUILD_RELEASE) OUTLINE=rect eco-cases top-final top-gds; \
  step $(SIGNOFF) run -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS_RECT) $(SIGNOFF_FLAGS) signoff/pvpu_top_rect.toml; \
  step $(BUILD_RELEASE) OUTLINE=rect checks checks-top ir-split flat-timing flat-timing-check power-report power-whole hold-gap; \
  step $(BUILD_RELEASE) OUTLINE=rect checks-negative top-floorplan-negative top-scan-negative top-landings-negative \
    ir-split-negative; \
  step $(BUILD_RELEASE) OUTLINE=rect handoff handoff-negative HANDOFF_TOP_RUN=$(RELEASE_RUN) HANDOFF_PART_RUN=$(RELEASE_RUN); \
  step $(BUILD_RELEASE) OUTLINE=rect abstract-negative

# Each step runs even when one before it fails, and the target fails at the end if any did.
signoff:
	@status=0; \
	step() { echo "== $$*" | tee -a $(SIGNOFF_LOG); "$$@" || { echo "== failed: $$*" | tee -a $(SIGNOFF_LOG); status=1; }; }; \
	mkdir -p $(BUILD); \
	: > $(SIGNOFF_LOG); \
	$(call signoff_grade,1228,); \
	$(call signoff_grade,1352,_1352); \
	$(signoff_rect); \
	step $(BUILD_RELEASE) abstract-negative; \
	grep "^== failed" $(SIGNOFF_LOG) || echo "== every step passed" | tee -a $(SIGNOFF_LOG); \
	exit $$status
.PHONY: signoff
