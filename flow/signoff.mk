# every level from the checkout to GDS, release 1.0's rounding ECO and release 1.1's metal-only
# saturation ECO included, then the sign-off command on each level and the project's own checks. Each
# step runs even when one before it fails, and the target fails at the end if any did. The first
# rounding ECO stays buildable by make eco eco-top
SIGNOFF_LOG := $(BUILD)/signoff-all.log
# the name of this run, given to the files of the hand-off
RELEASE_RUN ?= make-signoff
# cores of each sign-off run, and further options, such as --release for the release bars
SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?=

signoff:
	@status=0; \
	step() { echo "== $$*" | tee -a $(SIGNOFF_LOG); "$$@" || { echo "== failed: $$*" | tee -a $(SIGNOFF_LOG); status=1; }; }; \
	: > $(SIGNOFF_LOG); \
	step $(MAKE) part-views top-final top-gds; \
	step $(SIGNOFF) run -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) signoff/pvpu_part.toml; \
	step $(SIGNOFF) run -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) signoff/pvpu_top.toml; \
	step $(MAKE) eco2 eco2-top; \
	step $(SIGNOFF) run -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) signoff/pvpu_part_eco2.toml; \
	step $(SIGNOFF) run -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) signoff/pvpu_top_eco2.toml; \
	step $(MAKE) eco3 eco3-top; \
	step $(SIGNOFF) run -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) signoff/pvpu_part_eco3.toml; \
	step $(SIGNOFF) run -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) signoff/pvpu_top_eco3.toml; \
	step $(MAKE) checks checks-top ir-split flat-timing flat-timing-check eco2-checks eco2-flat-timing; \
	step $(MAKE) eco3-checks eco3-flat-timing eco3-bench-negative; \
	step $(MAKE) ir-split PART_REPORT=$(BUILD)/signoff/pvpu_part_eco2/report.json \
	  TOP_REPORT=$(BUILD)/signoff/pvpu_top_eco2/report.json; \
	step $(MAKE) ir-split PART_REPORT=$(BUILD)/signoff/pvpu_part_eco3/report.json \
	  TOP_REPORT=$(BUILD)/signoff/pvpu_top_eco3/report.json; \
	step $(MAKE) checks-negative top-floorplan-negative ir-split-negative handoff-negative; \
	step $(MAKE) handoff HANDOFF_TOP_RUN=$(RELEASE_RUN) HANDOFF_PART_RUN=$(RELEASE_RUN); \
	grep "^== failed" $(SIGNOFF_LOG) || echo "== every step passed" | tee -a $(SIGNOFF_LOG); \
	exit $$status
.PHONY: signoff
