# hand-off to chip integration

# Each grade and outline hands off its current release: 2.2 for the L, 3.2 for the 1351.68 MHz grade and
# 4.2 for the rectangle. An older release is rebuilt from its own commit (release notes).
HANDOFF_RELEASE_1228 := $(if $(filter rect,$(OUTLINE)),4.2,2.2)
HANDOFF_RELEASE_1352 := 3.2
HANDOFF_RELEASE ?= $(HANDOFF_RELEASE_$(GRADE))
ifneq ($(HANDOFF_RELEASE),$(HANDOFF_RELEASE_$(GRADE)))
$(error HANDOFF_RELEASE $(HANDOFF_RELEASE) is not the current release of this grade and outline)
endif
HANDOFF := $(BUILD)/handoff$(TS)
HANDOFF_TOP ?= $(TOP)/final
HANDOFF_PART ?= $(PART)/final
HANDOFF_TOP_SIGNOFF := $(TOP_SIGNOFF)
HANDOFF_TOP_RUN ?= make-signoff
HANDOFF_PART_RUN ?= make-signoff
HANDOFF_ABOUT_2.2 := release 2.2, 1228.8 MHz, release 2.0 with the APB side's fixes at reset, on a new layout of its top
HANDOFF_ABOUT_3.2 := release 3.2, 1351.68 MHz, release 3.1 with the APB side's fixes at reset, on a new layout of its top
HANDOFF_ABOUT_4.2 := release 4.2, the rectangle at 1228.8 MHz, release 4.0 with ERROR.COEF_ACTIVE, ID 0x5056_0002 and the APB side's fixes at reset, on a new layout of its top
HANDOFF_ABOUT := $(HANDOFF_ABOUT_$(HANDOFF_RELEASE))
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift

HANDOFF_TOP_INPUTS = $(addprefix $(HANDOFF_TOP)/pvpu_top.,odb def v spef gds)
HANDOFF_PART_INPUTS = $(addprefix $(HANDOFF_PART)/,pvpu_part.lef pvpu_part.gds \
  $(foreach corner,$(HANDOFF_CORNERS),pvpu_part_$(corner).lib))
HANDOFF_SCRIPTS = flow/top/abstract.tcl flow/top/abstract_obstruction.py flow/top/views.tcl flow/top/check_views.py flow/common/read_sdc.tcl \
  $(TOP_SDC) flow/sdc/pvpu_top_views.sdc $(if $(GS),flow/sdc/pvpu_top_views$(GS).sdc)
HANDOFF_MACRO_LIB := $(LIB_DIR)/fakeram7_256x32.lib

HANDOFF_TOP_VIEWS := pvpu_top.lef $(foreach corner,$(HANDOFF_CORNERS),pvpu_top_$(corner).lib) \
  $(foreach mode,$(HANDOFF_MODES),pvpu_top_$(mode).sdc)
HANDOFF_TOP_COPIES := pvpu_top.gds pvpu_top.v pvpu_top.spef
HANDOFF_PART_COPIES := pvpu_part.lef pvpu_part.gds $(foreach corner,$(HANDOFF_CORNERS),pvpu_part_$(corner).lib)
HANDOFF_FILES := $(HANDOFF_TOP_COPIES) $(HANDOFF_TOP_VIEWS) $(HANDOFF_PART_COPIES)

handoff: $(HANDOFF)/MANIFEST $(HANDOFF)/check.txt $(HANDOFF)/abstract.txt
.PHONY: handoff handoff-negative abstract-negative

# A missing input stops the hand-off. A release is handed off from this checkout only while the final
# DEFs of both levels equal those of the release's own build, byte for byte.
HANDOFF_DEFS := doc/abstract/release_$(HANDOFF_RELEASE)_defs.sha256
HANDOFF_DEF_GUARD = sha256sum --quiet -c $(HANDOFF_DEFS) \
  || { echo "handoff: the final DEFs differ from $(HANDOFF_DEFS)"; exit 1; }

# The final folders are read, never rebuilt: their files are named in the recipes and hashed into the
# stamp, and are no prerequisites here.
$(HANDOFF)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@$(HANDOFF_DEF_GUARD)
	@for file in $(HANDOFF_TOP_INPUTS) $(HANDOFF_PART_INPUTS) $(HANDOFF_MACRO_LIB) $(HANDOFF_SCRIPTS); do \
	  test -f $$file || { echo "handoff: $$file is missing"; exit 1; }; done
	@{ sha256sum $(HANDOFF_TOP_INPUTS) $(HANDOFF_PART_INPUTS) $(HANDOFF_MACRO_LIB) $(HANDOFF_SCRIPTS); \
	  echo '$(LIB_FILES) $(FAST_LIB_FILES) $(TYPICAL_LIB_FILES) $(HANDOFF_TOP_RUN) $(HANDOFF_PART_RUN)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# copies of the assembled layout, the final netlist and parasitics, and the partition's views
$(addprefix $(HANDOFF)/,$(HANDOFF_TOP_COPIES)): $(HANDOFF)/inputs.sha256
	@cp $(HANDOFF_TOP)/$(@F) $@
$(addprefix $(HANDOFF)/,$(HANDOFF_PART_COPIES)): $(HANDOFF)/inputs.sha256
	@cp $(HANDOFF_PART)/$(@F) $@

# the top's abstract from its final database
$(HANDOFF)/pvpu_top.lef: $(HANDOFF)/inputs.sha256
	$(call started,pvpu_top abstract)
	@FINAL_ODB=$(HANDOFF_TOP)/pvpu_top.odb RESULTS_DIR=$(@D) \
	  $(PNR_RUN) flow/top/abstract.tcl $(call logged,$(@D)/abstract.log)
	@$(PYTHON_EXE) flow/top/abstract_obstruction.py --def $(HANDOFF_TOP)/pvpu_top.def --lef $@

# timing models of the top, each corner in a session of its own on the partition's view of that corner
$(HANDOFF)/pvpu_top_%.lib: $(HANDOFF)/inputs.sha256
	$(call started,pvpu_top timing model $*)
	@CORNER=$* LIB_FILES="$(LIBS_$*)" MACRO_LIBS="$(HANDOFF_MACRO_LIB) $(HANDOFF_PART)/pvpu_part_$*.lib" \
	  FINAL_ODB=$(HANDOFF_TOP)/pvpu_top.odb SPEF_FILE=$(HANDOFF_TOP)/pvpu_top.spef \
	  SDC_FILE=flow/sdc/pvpu_top_views$(GS).sdc MODEL_FILE=$@ \
	  $(PNR_RUN) flow/top/views.tcl $(call logged,$(@D)/model_$*.log)

# the sign-off constraints of each mode, written out whole with the port budgets' reference pins of
# the slow corner, so that they read without the project's other files
$(HANDOFF)/pvpu_top_func.sdc $(HANDOFF)/pvpu_top_shift.sdc: $(HANDOFF)/pvpu_top_%.sdc: $(HANDOFF)/inputs.sha256
	$(call started,pvpu_top constraints $*)
	@CORNER=ss LIB_FILES="$(LIBS_ss)" MACRO_LIBS="$(HANDOFF_MACRO_LIB) $(HANDOFF_PART)/pvpu_part_ss.lib" \
	  FINAL_ODB=$(HANDOFF_TOP)/pvpu_top.odb SPEF_FILE=$(HANDOFF_TOP)/pvpu_top.spef \
	  SDC_FILE=flow/sdc/pvpu_top_$*$(GS).sdc CONSTRAINTS_FILE=$@ \
	  $(PNR_RUN) flow/top/views.tcl $(call logged,$(@D)/constraints_$*.log)

# the views against the top's outline and ports, and as the tool loads them
CHECK_VIEWS = python3 flow/top/check_views.py --def $(HANDOFF_TOP)/pvpu_top.def --netlist $(HANDOFF)/pvpu_top.v \
  --lef $(HANDOFF)/pvpu_top.lef --liberty $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/pvpu_top_$(corner).lib) \
  --tech-lef $(TECH_LEF) --tool "$(PNR_RUN)"
$(HANDOFF)/check.txt: $(addprefix $(HANDOFF)/,pvpu_top.v pvpu_top.lef $(foreach corner,$(HANDOFF_CORNERS),pvpu_top_$(corner).lib))
	@$(CHECK_VIEWS) --work $(HANDOFF)/check > $(HANDOFF)/check.log || { cat $(HANDOFF)/check.log; exit 1; }
	@cp $(HANDOFF)/check.log $@
	@cat $@

# each file with its checksum, the run that it comes from and its source
$(HANDOFF)/MANIFEST: $(addprefix $(HANDOFF)/,$(HANDOFF_FILES)) $(PART_SIGNOFF)/report.json $(HANDOFF_TOP_SIGNOFF)/report.json
	@{ echo "# design: $(HANDOFF_ABOUT)"; \
	  for report in $(PART_SIGNOFF)/report.json $(HANDOFF_TOP_SIGNOFF)/report.json; do \
	    python3 scripts/signoff_state.py $$report || exit 1; done; \
	  printf '%-64s  %-36s  %-16s  %s\n' sha256 file run source; \
	  for file in $(HANDOFF_TOP_COPIES); do \
	    printf '%-64s  %-36s  %-16s  %s\n' $$(sha256sum < $(@D)/$$file | cut -d' ' -f1) $$file \
	      $(HANDOFF_TOP_RUN) $(HANDOFF_TOP)/$$file; done; \
	  for file in $(HANDOFF_TOP_VIEWS); do \
	    printf '%-64s  %-36s  %-16s  %s\n' $$(sha256sum < $(@D)/$$file | cut -d' ' -f1) $$file \
	      $(HANDOFF_TOP_RUN) "written from $(HANDOFF_TOP)/pvpu_top.odb"; done; \
	  for file in $(HANDOFF_PART_COPIES); do \
	    printf '%-64s  %-36s  %-16s  %s\n' $$(sha256sum < $(@D)/$$file | cut -d' ' -f1) $$file \
	      $(HANDOFF_PART_RUN) $(HANDOFF_PART)/$$file; done; } > $@.new
	@mv $@.new $@
	@cat $@

# the check is seen to fail on an abstract that has lost a pin
handoff-negative: $(addprefix $(HANDOFF)/,pvpu_top.v pvpu_top.lef $(foreach corner,$(HANDOFF_CORNERS),pvpu_top_$(corner).lib))
	python3 tests/negative.py lost-top-pin --source $(HANDOFF)/pvpu_top.lef --out $(HANDOFF)/negative \
	  -- $(CHECK_VIEWS) --work $(HANDOFF)/negative/check

# the cluster's abstract keeps release 1.1's size, notch, pins and supply landings, so the SoC's
# floorplan holds, and the rectangle's keeps release 4.0's. The partition's abstract is compared for
# information only: its differences are listed and do not stop the hand-off, but a file that cannot
# be read does.
HANDOFF_TOP_REFERENCE := doc/abstract/$(if $(filter rect,$(OUTLINE)),pvpu_top_rect_4.0,pvpu_top_1.1).json

$(HANDOFF)/abstract.txt: $(HANDOFF)/pvpu_top.lef $(HANDOFF)/pvpu_part.lef scripts/check_abstract.py \
  $(HANDOFF_TOP_REFERENCE) doc/abstract/pvpu_part_1.1.json
	@python3 scripts/check_abstract.py $(HANDOFF_TOP_REFERENCE) $(HANDOFF)/pvpu_top.lef > $@.new \
	  || { cat $@.new; rm -f $@.new; exit 1; }
	@status=0; python3 scripts/check_abstract.py doc/abstract/pvpu_part_1.1.json $(HANDOFF)/pvpu_part.lef \
	  > $(@D)/abstract_part.txt || status=$$?; test $$status -le 1 || { cat $(@D)/abstract_part.txt; exit 1; }
	@mv $@.new $@
	@cat $@; tail -1 $(@D)/abstract_part.txt

# The rectangle's reference, written by this target from its first hand-off and then committed. It
# is no prerequisite of the check, which must never compare an abstract with itself.
abstract-reference: $(HANDOFF)/pvpu_top.lef
	@test "$(OUTLINE)" = rect || { echo "abstract-reference: the L keeps release 1.1's reference"; exit 1; }
	python3 scripts/abstract_ref.py $< -o $(HANDOFF_TOP_REFERENCE) \
	  --source "the pvpu_top LEF of the release 4.0 hand-off, $< (make OUTLINE=rect abstract-reference)"
.PHONY: abstract-reference

# the abstract check is seen to fail on a moved pin and a changed size, on the fixture and, for the
# rectangle, on its own hand-off's abstract against its reference
abstract-negative:
	ABSTRACT_OUT=$(BUILD)/abstract/test tests/abstract/run.sh
ifeq ($(OUTLINE),rect)
	tests/abstract/handoff.sh $(HANDOFF_TOP_REFERENCE) $(HANDOFF)/pvpu_top.lef $(BUILD)/abstract/test_rect
endif
