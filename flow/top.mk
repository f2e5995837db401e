# top level
TOP_RTL := rtl/pvpu_pkg.sv $(filter-out rtl/pvpu_pkg.sv,$(sort $(wildcard rtl/pvpu_*.sv)))
TOP_SDC := flow/sdc/pvpu_grade_$(GRADE).sdc $(filter-out %_views.sdc %_views_1352.sdc $(if $(GS),,%_1352.sdc),$(wildcard flow/sdc/pvpu_top*.sdc))
PART_ABSTRACT ?= $(PART)/final
TOP_MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(PART_ABSTRACT)/pvpu_part.lef
TOP_MACRO_LIBS := $(LIB_DIR)/fakeram7_256x32.lib $(PART_ABSTRACT)/pvpu_part_ss.lib
# the partition's abstract as the top's drop analysis reads it, with its supply pins at the landings
TOP_PART_LEF := $(TOP)/pdn/pvpu_part.lef
TOP_ENV = DESIGN_NAME=pvpu_top RESULTS_DIR=$(@D) REPORTS_DIR=$(@D) SDC_FILE=flow/sdc/pvpu_top$(GS).sdc
TOP_PNR_ENV = $(TOP_ENV) ADDITIONAL_LEFS="$(TOP_MACRO_LEFS)" ADDITIONAL_LIBS="$(TOP_MACRO_LIBS)"

# the grade's synthesized netlist, and the rectangle's own from the patched sources
ifeq ($(OUTLINE),rect)
TOP_SYNTH := $(BUILD)/pvpu_top_rect/synth
TOP_SYNTH_INPUTS := $(ECO_SRC)/patched
TOP_SYNTH_RTL = $(ECO_RTL)
else
TOP_SYNTH := $(BUILD)/pvpu_top$(GS)/synth
TOP_SYNTH_INPUTS := $(TOP_RTL)
TOP_SYNTH_RTL = $(TOP_RTL)
endif
top-synth: $(TOP_SYNTH)/pvpu_top.v
top-floorplan: $(TOP)/floorplan/pvpu_top.odb
top-pdn: $(TOP)/pdn/pvpu_top.odb
top-place: $(TOP)/place/pvpu_top.odb $(TOP)/place/pvpu_top.png
.PHONY: top-synth top-floorplan top-pdn top-place

$(TOP_SYNTH)/inputs.sha256: $(TOP_SYNTH_INPUTS) $(TOP_SDC) tools/synth.tcl
$(TOP_SYNTH)/pvpu_top.v: $(TOP_SYNTH)/inputs.sha256
	rm -rf $(@D)/stages
	$(TOP_ENV) VERILOG_FILES="$(TOP_SYNTH_RTL)" SYNTH_BLACKBOXES=pvpu_part LIB_FILES="$(SYNTH_LIB_FILES)" \
	  ADDITIONAL_LIBS="$(LIB_DIR)/fakeram7_256x32.lib" DONT_USE_CELLS="$(DONT_USE_CELLS) SDF*" \
	  $(SYNTH_RUN) > $(@D)/synth.log 2>&1 || { tail -40 $(@D)/synth.log; exit 1; }
	@tail -3 $(@D)/synth.log

$(TOP)/floorplan/inputs.sha256: $(TOP_SYNTH)/pvpu_top.v $(TOP_MACRO_LEFS) $(TOP_MACRO_LIBS) $(TOP_SDC) \
  $(TOP_FLOORPLAN_SCRIPTS) flow/common/read_sdc.tcl flow/common/scan_swap.tcl
$(TOP)/floorplan/pvpu_top.odb: $(TOP)/floorplan/inputs.sha256
	$(TOP_PNR_ENV) NETLIST=$(TOP_SYNTH)/pvpu_top.v \
	  $(PNR_RUN) $(firstword $(TOP_FLOORPLAN_SCRIPTS)) > $(@D)/floorplan.log 2>&1 || { tail -40 $(@D)/floorplan.log; exit 1; }
	@cat $(@D)/floorplan.txt

$(TOP)/pdn/inputs.sha256: $(TOP)/floorplan/pvpu_top.odb $(TOP_MACRO_LIBS) flow/top/pdn.tcl
$(TOP)/pdn/pvpu_top.odb: $(TOP)/pdn/inputs.sha256
	$(TOP_PNR_ENV) START_ODB=$(TOP)/floorplan/pvpu_top.odb \
	  $(PNR_RUN) flow/top/pdn.tcl > $(@D)/pdn.log 2>&1 || { tail -40 $(@D)/pdn.log; exit 1; }
	@grep -E "PSM-0040|sources" $(@D)/pdn.log || true

$(TOP)/place/inputs.sha256: $(TOP)/pdn/pvpu_top.odb $(TOP_MACRO_LIBS) $(TOP_SDC) \
  flow/top/place.tcl flow/top/scan_stitch.tcl flow/common/read_sdc.tcl flow/common/spares.tcl \
  flow/top/spares.tcl flow/top/spares_place.tcl
$(TOP)/place/pvpu_top.odb: $(TOP)/place/inputs.sha256
	$(TOP_PNR_ENV) START_ODB=$(TOP)/pdn/pvpu_top.odb \
	  $(PNR_RUN) flow/top/place.tcl > $(@D)/place.log 2>&1 || { tail -40 $(@D)/place.log; exit 1; }
	@grep -E "^scan:|^worst slack|^tns" $(@D)/place.log $(@D)/place_timing.txt || true

# picture of the placed top, drawn by OpenROAD from the DEF
$(TOP)/place/pvpu_top.png: $(TOP)/place/pvpu_top.odb flow/top/picture.tcl
	DEF=$(TOP)/place/pvpu_top.def PNG=$@ ADDITIONAL_LEFS="$(TOP_MACRO_LEFS)" QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -threads $(THREADS) -exit flow/top/picture.tcl > $(@D)/picture.log 2>&1 \
	  || { tail -20 $(@D)/picture.log; exit 1; }

# sign-off's supply sources at the bumps, as the power grid lays them out. Both grades share the
# grid, and the 1228.8 MHz grade's build writes them.
ifeq ($(GRADE),1228)
signoff/pvpu_top$(TS)_bumps.toml: $(TOP)/pdn/pvpu_top.odb
	cp $(TOP)/pdn/bumps.toml $@
endif

# clock tree, routing and the final views, each stage on both corners with the partition's views
TOP_FAST_LIBS := $(LIB_DIR)/fakeram7_256x32.lib $(PART_ABSTRACT)/pvpu_part_ff.lib
# the coefficient macros' clock gates, in the grade's fastest threshold
MACRO_CLOCK_GATE := ICGx4_ASAP7_75t_$(lastword $(VT_LEF))
TOP_CORNER_ENV = $(TOP_PNR_ENV) FAST_LIB_FILES="$(FAST_LIB_FILES)" ADDITIONAL_FAST_LIBS="$(TOP_FAST_LIBS)" \
  MACRO_CLOCK_GATE=$(MACRO_CLOCK_GATE) LOCKUP_CLOCK_EARLY=$(TOP_LOCKUP_CLOCK_EARLY) \
  LOCKUP_LATCH=DLLx1_ASAP7_75t_$(lastword $(VT_LEF))
TOP_CORNER_SCRIPTS := flow/top/corners.tcl flow/top/clock_report.tcl flow/common/read_sdc.tcl

top-cts: $(TOP)/cts/pvpu_top.odb
.PHONY: top-cts

$(TOP)/cts/inputs.sha256: $(TOP)/place/pvpu_top.odb $(TOP_MACRO_LIBS) $(TOP_FAST_LIBS) $(TOP_SDC) \
  flow/top/cts.tcl flow/top/port_buffers.tcl $(TOP_CORNER_SCRIPTS)
$(TOP)/cts/inputs.sha256: private STAGE_SETTINGS += $(FAST_LIB_FILES) $(MACRO_CLOCK_GATE) $(TOP_LOCKUP_CLOCK_EARLY)
$(TOP)/cts/pvpu_top.odb: $(TOP)/cts/inputs.sha256
	$(call started,pvpu_top clock tree)
	@$(TOP_CORNER_ENV) START_ODB=$(TOP)/place/pvpu_top.odb \
	  $(PNR_RUN) flow/top/cts.tcl $(call logged,$(@D)/cts.log)
	@grep -h "^clock:" $(@D)/cts.log; cat $(@D)/cts_clock.txt

top-route: $(TOP)/route/pvpu_top.odb
.PHONY: top-route

$(TOP)/route/inputs.sha256: $(TOP)/cts/pvpu_top.odb $(TOP_MACRO_LIBS) $(TOP_FAST_LIBS) $(TOP_SDC) \
  flow/top/route.tcl flow/top/notch_obstruction.tcl flow/top/built_sdc.tcl flow/top/port_buffers.tcl \
  flow/top/partition_clock.tcl $(TOP_CORNER_SCRIPTS)
$(TOP)/route/inputs.sha256: private STAGE_SETTINGS += $(FAST_LIB_FILES) $(TOP_ROUTED_CLOCK_SLEW)
$(TOP)/route/pvpu_top.odb: $(TOP)/route/inputs.sha256
	$(call started,pvpu_top routing)
	@$(TOP_CORNER_ENV) START_ODB=$(TOP)/cts/pvpu_top.odb ROUTED_CLOCK_SLEW=$(TOP_ROUTED_CLOCK_SLEW) \
	  $(PNR_RUN) flow/top/route.tcl $(call logged,$(@D)/route.log)
	@grep -h "^route:\|GRT-9011\|GRT-9038\] Overflow of\|Total  " $(@D)/route.log; head -20 $(@D)/route_timing.txt

# threshold recovery, for a grade whose layout may use SLVT: cells go back to LVT or RVT on the
# routed database where the margins allow (flow/common/vt_recover.tcl)
$(TOP)/recover/inputs.sha256: $(TOP)/route/pvpu_top.odb $(TOP_MACRO_LIBS) $(TOP_FAST_LIBS) $(TOP_SDC) \
  flow/top/recover.tcl flow/top/built_sdc.tcl flow/common/vt_recover.tcl $(TOP_CORNER_SCRIPTS)
$(TOP)/recover/inputs.sha256: private STAGE_SETTINGS += $(FAST_LIB_FILES)
$(TOP)/recover/pvpu_top.odb: $(TOP)/recover/inputs.sha256
	$(call started,pvpu_top recovery)
	@$(TOP_CORNER_ENV) START_ODB=$(TOP)/route/pvpu_top.odb \
	  $(PNR_RUN) flow/top/recover.tcl $(call logged,$(@D)/recover.log)
	@grep -h "^vt recovery\|^worst slack\|^tns" $(@D)/recover.log
TOP_ROUTED := $(if $(filter SLVT,$(VT_LIST)),$(TOP)/recover,$(TOP)/route)/pvpu_top.odb

# final views: fill, netlist and extracted parasitics, then timing in each mode and corner on its own
TOP_FINAL := $(TOP)/final
top-final: $(TOP_FINAL)/timing.txt $(TOP_PART_LEF)
.PHONY: top-final

$(TOP_FINAL)/inputs.sha256: $(TOP_ROUTED) $(TOP_MACRO_LIBS) flow/top/finish.tcl
$(TOP_FINAL)/pvpu_top.spef: $(TOP_FINAL)/inputs.sha256
	$(call started,pvpu_top final views)
	@$(TOP_PNR_ENV) START_ODB=$(TOP_ROUTED) \
	  $(PNR_RUN) flow/top/finish.tcl $(call logged,$(@D)/finish.log)

TOP_MODES := func shift
TOP_TIMING_CORNERS := ss ff tt
TOP_TIMING := $(foreach mode,$(TOP_MODES),$(foreach corner,$(TOP_TIMING_CORNERS),$(TOP_FINAL)/summary_$(mode)_$(corner).txt))
$(TOP_FINAL)/summary_%.txt: $(TOP_FINAL)/pvpu_top.spef $(TOP_SDC) $(PART_ABSTRACT)/pvpu_part_ss.lib \
  $(PART_ABSTRACT)/pvpu_part_ff.lib $(PART_ABSTRACT)/pvpu_part_tt.lib flow/top/timing.tcl flow/top/clock_report.tcl \
  flow/common/edge_slack.tcl
	@mode=$(word 1,$(subst _, ,$*)); corner=$(word 2,$(subst _, ,$*)); \
	  DESIGN_NAME=pvpu_top REPORTS_DIR=$(@D) MODE=$$mode CORNER=$$corner LIB_FILES="$(LIBS_$(word 2,$(subst _, ,$*)))" \
	  SDC_FILE=flow/sdc/pvpu_top_$${mode}$(GS).sdc \
	  ADDITIONAL_LIBS="$(LIB_DIR)/fakeram7_256x32.lib $(PART_ABSTRACT)/pvpu_part_$$corner.lib" \
	  FINAL_ODB=$(TOP_FINAL)/pvpu_top.odb SPEF_FILE=$(TOP_FINAL)/pvpu_top.spef \
	  $(PNR_RUN) flow/top/timing.tcl $(call logged,$(@D)/timing_$*.log)

# every mode and corner in one table; negative slack or a clock slew over 60 ps at the typical
# corner fails the stage once all of them are written
$(TOP_FINAL)/timing.txt: $(TOP_TIMING)
	@cat $^ | tee $@.new
	@mv $@.new $@
	@awk '{ for (i = 4; i <= 10; i += 2) if ($$i + 0 < 0) bad = 1 } \
	  $$2 == "tt" && $$12 + 0 > 60 { bad = 1 } END { exit bad }' $@ \
	  || { echo "top timing: negative slack or clock slew over 60 ps"; exit 1; }

# the assembled layout: the kit's cells and the partitions' own layouts in the routed top, the
# coefficient macros as black boxes
PART_FINAL ?= $(PART)/final
top-gds: $(TOP_FINAL)/pvpu_top.gds
.PHONY: top-gds

$(TOP_FINAL)/pvpu_top.gds: $(TOP_FINAL)/pvpu_top.spef $(PART_FINAL)/pvpu_part.gds flow/top/merge_gds.py
	$(call started,pvpu_top layout merge)
	@KLAYOUT_TECH=$(PLATFORM_DIR)/KLayout/asap7.lyt DEF_FILE=$(TOP_FINAL)/pvpu_top.def \
	  ADDITIONAL_LEFS="$(TOP_MACRO_LEFS)" BLACK_BOXES=fakeram7_256x32 GDS_OUT=$@ \
	  GDS_FILES="$(foreach vt,$(filter-out L,$(VT_LEF)) L,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(PART_FINAL)/pvpu_part.gds" \
	  $(PYTHON_EXE) flow/top/merge_gds.py $(call logged,$(@D)/merge_gds.log)
	@grep "^merge:" $(@D)/merge_gds.log

$(TOP_PART_LEF): signoff/pvpu_part_sources.toml $(PART_ABSTRACT)/pvpu_part.lef flow/top/supply_pins.py
	$(PYTHON_EXE) flow/top/supply_pins.py $(PART_ABSTRACT)/pvpu_part.lef signoff/pvpu_part_sources.toml $@

# supply sources of the partition's drop analysis: where the top's via stacks land on its straps
ifeq ($(GRADE)$(OUTLINE),1228L)
signoff/pvpu_part_sources.toml: $(TOP)/pdn/pvpu_top.odb flow/top/landings.tcl
	START_ODB=$< SOURCES_FILE=$@ $(PNR_RUN) flow/top/landings.tcl > $(TOP)/pdn/landings.log 2>&1 \
	  || { tail -20 $(TOP)/pdn/landings.log; exit 1; }
	@grep "^landings:" $(TOP)/pdn/landings.log
endif

# flat timing of both levels from their final netlists and extracted parasitics
FLAT := $(BUILD)/flat$(TS)
flat-timing: $(foreach mode,$(TOP_MODES),$(foreach corner,ss ff,$(FLAT)/flat_$(mode)_$(corner).pass))
	@cat $(^:.pass=.txt)
.PHONY: flat-timing flat-timing-check

$(FLAT)/pvpu_part.spef: $(PART_FINAL)/pvpu_part.def flow/top/extract.tcl
	@mkdir -p $(@D)
	DEF_FILE=$< SPEF_OUT=$@ MACRO_LEFS="$(ADDITIONAL_LEFS)" \
	  $(PNR_RUN) flow/top/extract.tcl > $(@D)/extract_part.log 2>&1 || { tail -20 $(@D)/extract_part.log; exit 1; }

FLAT_INPUTS = PART_NETLIST=$(PART_FINAL)/pvpu_part.v TOP_NETLIST=$(TOP_FINAL)/pvpu_top.v \
  PART_SPEF=$(FLAT)/pvpu_part.spef TOP_SPEF=$(TOP_FINAL)/pvpu_top.spef \
  MACRO_LEFS="$(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(ADDITIONAL_LEFS)"
FLAT_LIBS = $(LIBS_$(1)) $(LIB_DIR)/fakeram7_256x32.lib $(LIB_DIR)/fakeregfile_128x64.lib

$(FLAT)/flat_%.pass: $(FLAT)/pvpu_part.spef $(TOP_FINAL)/pvpu_top.spef $(PART_FINAL)/pvpu_part.v $(TOP_SDC) \
  flow/top/flat_timing.tcl flow/top/clock_report.tcl flow/common/edge_slack.tcl
	$(call started,flat timing $*)
	@mode=$(word 1,$(subst _, ,$*)); corner=$(word 2,$(subst _, ,$*)); \
	  REPORTS_DIR=$(@D) MODE=$$mode CORNER=$$corner SDC_FILE=flow/sdc/pvpu_top_$${mode}$(GS).sdc \
	  LIB_FILES="$(call FLAT_LIBS,$(word 2,$(subst _, ,$*)))" $(FLAT_INPUTS) \
	  $(PNR_RUN) flow/top/flat_timing.tcl $(call logged,$(@D)/flat_$*.log)
	@grep -h "^result" $(@D)/flat_$*.txt > $@

# the same check with the grade's core period cut by 14% (813.8 to 699.9 ps, 739.8 to 636.2 ps) must
# fail, or the flat timing proves nothing
CUT_SHARE := 0.86
flat-timing-check: $(FLAT)/pvpu_part.spef $(TOP_FINAL)/pvpu_top.spef $(PART_FINAL)/pvpu_part.v
	@rm -rf $(FLAT)/cut && mkdir -p $(FLAT)/cut
	@{ cat flow/sdc/pvpu_grade_$(GRADE).sdc; echo 'set clk_period [expr {$(CUT_SHARE) * $$clk_period}]'; } \
	  > $(FLAT)/cut/pvpu_grade_cut.sdc
	@printf 'set grade_file %s\nsource flow/sdc/pvpu_top_func.sdc\n' $(FLAT)/cut/pvpu_grade_cut.sdc \
	  > $(FLAT)/cut/pvpu_top_func.sdc
	@if REPORTS_DIR=$(FLAT)/cut MODE=func CORNER=ss SDC_FILE=$(FLAT)/cut/pvpu_top_func.sdc \
	  LIB_FILES="$(call FLAT_LIBS,ss)" $(FLAT_INPUTS) \
	  $(PNR_RUN) flow/top/flat_timing.tcl > $(FLAT)/cut/flat.log 2>&1; then \
	  echo "flat timing passed with the core period cut by 14%"; exit 1; fi
	@grep -q "^result: negative slack" $(FLAT)/cut/flat_func_ss.txt
	@echo "flat timing fails as it should with the core period cut by 14%:"; grep "^overall" $(FLAT)/cut/flat_func_ss.txt

# picture of the routed top
top-picture: $(TOP_FINAL)/pvpu_top.png
.PHONY: top-picture
$(TOP_FINAL)/pvpu_top.png: $(TOP_FINAL)/pvpu_top.def flow/top/picture_final.tcl
	DEF=$(TOP_FINAL)/pvpu_top.def PNG=$@ ADDITIONAL_LEFS="$(TOP_MACRO_LEFS)" QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -threads $(THREADS) -exit flow/top/picture_final.tcl > $(@D)/picture.log 2>&1 \
	  || { tail -20 $(@D)/picture.log; exit 1; }

# the README's picture of the grade's routed top, cut to 64 colours
runs/pvpu_top$(TS)_routed.png: $(TOP_FINAL)/pvpu_top.png
	convert $< -resize 640x -colors 64 PNG8:$@

# the flow's hold at FF against sign-off's at the 50 worst endpoints of the last whole sign-off run
HOLD_GAP := $(BUILD)/hold_gap$(TS)
hold-gap:
	@mkdir -p $(HOLD_GAP)
	python3 scripts/hold_gap.py endpoints --sta $(TOP_SIGNOFF)/timing/func/FF/sta.tsv > $(HOLD_GAP)/endpoints.txt
	$(TOP_CORNER_ENV) LIB_FILES="$(FAST_LIB_FILES)" ADDITIONAL_LIBS="$(TOP_FAST_LIBS)" \
	  FINAL_ODB=$(TOP_FINAL)/pvpu_top.odb SPEF_FILE=$(TOP_FINAL)/pvpu_top.spef \
	  ENDPOINTS_FILE=$(HOLD_GAP)/endpoints.txt GAP_FILE=$(HOLD_GAP)/flow.tsv SDC_FILE=flow/sdc/pvpu_top_func$(GS).sdc \
	  $(PNR_RUN) flow/top/hold_gap.tcl $(call logged,$(HOLD_GAP)/hold_gap.log)
	python3 scripts/hold_gap.py compare --sta $(TOP_SIGNOFF)/timing/func/FF/sta.tsv \
	  --flow $(HOLD_GAP)/flow.tsv | tee $(HOLD_GAP)/hold_gap.txt
.PHONY: hold-gap

# setup by path class at SS in the functional mode, at a stage of the top, read from its database
# without changing it: CLASS_STAGE is place (ideal clocks), cts or groute (the clock tree stage's
# database routed globally in the session)
#   make top-classes CLASS_STAGE=groute
TOP_CLASS_DB = $(TOP)/$(if $(filter groute,$(CLASS_STAGE)),cts,$(CLASS_STAGE))/pvpu_top.odb
top-classes:
	@mkdir -p $(TOP)/classes
	@$(TOP_CORNER_ENV) STAGE=$(CLASS_STAGE) STAGE_DB=$(TOP_CLASS_DB) REPORTS_DIR=$(TOP)/classes \
	  REPORT_FILE=$(TOP)/classes/$(CLASS_STAGE).txt \
	  $(PNR_RUN) flow/top/classes.tcl $(call logged,$(TOP)/classes/$(CLASS_STAGE).log)
	@grep -h "GRT-9011\|GRT-9038\] Overflow of\|^worst slack" $(TOP)/classes/$(CLASS_STAGE).log || true
	@python3 scripts/timing_classes.py --summary --near 0 $(TOP)/classes/$(CLASS_STAGE).txt \
	  | tee $(TOP)/classes/$(CLASS_STAGE)_classes.txt
.PHONY: top-classes
