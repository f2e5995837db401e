# every level from the checkout to GDS, the sign-off command on each level, the project's own checks
# and the hand-off. Each step runs even when one before it fails, and the target fails at the end if
# any did. Releases 1.0 and 1.1 are rebuilt from their own commits (README)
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
	step $(MAKE) checks checks-top ir-split flat-timing flat-timing-check power-report power-whole hold-gap; \
	step $(MAKE) checks-negative top-floorplan-negative ir-split-negative handoff-negative abstract-negative; \
	step $(MAKE) handoff HANDOFF_TOP_RUN=$(RELEASE_RUN) HANDOFF_PART_RUN=$(RELEASE_RUN); \
	grep "^== failed" $(SIGNOFF_LOG) || echo "== every step passed" | tee -a $(SIGNOFF_LOG); \
	exit $$status
.PHONY: signoff
