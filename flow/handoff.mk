# the hand-off to chip integration. The final folders of the top and of the partition are read, never
# rebuilt: their files are named in the recipes and hashed into the stamp, and are no prerequisites
# here. The design handed off is release 1.1 (HANDOFF_DESIGN = 1.1): the partition of the saturation
# ECO, in metal only on release 1.0, and the top reassembled on it. HANDOFF_DESIGN = 1.0 hands off
# release 1.0, the partition of the released rounding ECO in the top reassembled on it, and
# HANDOFF_DESIGN = frozen the design as it was signed off before the rounding ECO.
HANDOFF := $(BUILD)/handoff
HANDOFF_DESIGN ?= 1.1
ifeq ($(HANDOFF_DESIGN),1.1)
HANDOFF_TOP ?= $(RELEASE11_TOP)
HANDOFF_PART ?= $(RELEASE11_PART)
HANDOFF_TOP_RUN ?= $(RELEASE11_TOP_RUN)
HANDOFF_PART_RUN ?= $(RELEASE11_PART_RUN)
HANDOFF_ABOUT := release 1.1, the symmetric-saturation ECO of the partition in metal only, in the top reassembled on it
else ifeq ($(HANDOFF_DESIGN),1.0)
HANDOFF_TOP ?= $(RELEASED_ECO_TOP)
HANDOFF_PART ?= $(RELEASED_ECO_PART)
HANDOFF_TOP_RUN ?= $(RELEASED_ECO_TOP_RUN)
HANDOFF_PART_RUN ?= $(RELEASED_ECO_PART_RUN)
HANDOFF_ABOUT := release 1.0, the released rounding ECO of the partition, in the top reassembled on it
else ifeq ($(HANDOFF_DESIGN),frozen)
HANDOFF_TOP ?= $(BUILD)/pvpu_top/final
HANDOFF_PART ?= $(PART)/final
HANDOFF_TOP_RUN ?= top-final-6
HANDOFF_PART_RUN ?= part-signoff-6
HANDOFF_ABOUT := the design as signed off before the rounding ECO
else
$(error HANDOFF_DESIGN is 1.1, 1.0 or frozen, not $(HANDOFF_DESIGN))
endif
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift

HANDOFF_TOP_INPUTS = $(addprefix $(HANDOFF_TOP)/pvpu_top.,odb def v spef gds)
HANDOFF_PART_INPUTS = $(addprefix $(HANDOFF_PART)/,pvpu_part.lef pvpu_part.gds \
  $(foreach corner,$(HANDOFF_CORNERS),pvpu_part_$(corner).lib))
HANDOFF_SCRIPTS := flow/top/abstract.tcl flow/top/abstract_obstruction.py flow/top/views.tcl flow/top/check_views.py flow/common/read_sdc.tcl \
  flow/sdc/pvpu_top_views.sdc flow/sdc/pvpu_top_func.sdc flow/sdc/pvpu_top_shift.sdc flow/sdc/pvpu_top_common.sdc
HANDOFF_MACRO_LIB := $(LIB_DIR)/fakeram7_256x32.lib

HANDOFF_TOP_VIEWS := pvpu_top.lef $(foreach corner,$(HANDOFF_CORNERS),pvpu_top_$(corner).lib) \
  $(foreach mode,$(HANDOFF_MODES),pvpu_top_$(mode).sdc)
HANDOFF_TOP_COPIES := pvpu_top.gds pvpu_top.v pvpu_top.spef
HANDOFF_PART_COPIES := pvpu_part.lef pvpu_part.gds $(foreach corner,$(HANDOFF_CORNERS),pvpu_part_$(corner).lib)
HANDOFF_FILES := $(HANDOFF_TOP_COPIES) $(HANDOFF_TOP_VIEWS) $(HANDOFF_PART_COPIES)

handoff: $(HANDOFF)/MANIFEST $(HANDOFF)/check.txt
.PHONY: handoff handoff-negative

# a missing input stops the hand-off
$(HANDOFF)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@for file in $(HANDOFF_TOP_INPUTS) $(HANDOFF_PART_INPUTS) $(HANDOFF_MACRO_LIB) $(HANDOFF_SCRIPTS); do \
	  test -f $$file || { echo "handoff: $$file is missing"; exit 1; }; done
	@{ sha256sum $(HANDOFF_TOP_INPUTS) $(HANDOFF_PART_INPUTS) $(HANDOFF_MACRO_LIB) $(HANDOFF_SCRIPTS); \
	  echo '$(LIB_FILES) $(FAST_LIB_FILES) $(TYPICAL_LIB_FILES) $(HANDOFF_DESIGN) $(HANDOFF_TOP_RUN) $(HANDOFF_PART_RUN)'; } > $@.new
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
	  SDC_FILE=flow/sdc/pvpu_top_views.sdc MODEL_FILE=$@ \
	  $(PNR_RUN) flow/top/views.tcl $(call logged,$(@D)/model_$*.log)

# the sign-off constraints of each mode, written out whole with the port budgets' reference pins of
# the slow corner, so that they read without the project's other files
$(HANDOFF)/pvpu_top_func.sdc $(HANDOFF)/pvpu_top_shift.sdc: $(HANDOFF)/pvpu_top_%.sdc: $(HANDOFF)/inputs.sha256
	$(call started,pvpu_top constraints $*)
	@CORNER=ss LIB_FILES="$(LIBS_ss)" MACRO_LIBS="$(HANDOFF_MACRO_LIB) $(HANDOFF_PART)/pvpu_part_ss.lib" \
	  FINAL_ODB=$(HANDOFF_TOP)/pvpu_top.odb SPEF_FILE=$(HANDOFF_TOP)/pvpu_top.spef \
	  SDC_FILE=flow/sdc/pvpu_top_$*.sdc CONSTRAINTS_FILE=$@ \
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
$(HANDOFF)/MANIFEST: $(addprefix $(HANDOFF)/,$(HANDOFF_FILES))
	@{ echo "# design: $(HANDOFF_DESIGN), $(HANDOFF_ABOUT)"; \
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
