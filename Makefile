SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

all: part-abstract

include tools/tools.mk

# platform
export FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM

# speed grade: 1228 for 1228.8 MHz, the default, or 1352 for 1351.68 MHz. Each grade has its own
# build folders, constraints and sign-off configurations; the 1352 grade's layout may use SLVT cells,
# which synthesis never maps to.
GRADE ?= 1228
ifeq ($(GRADE),1228)
GS :=
CLK_PERIOD_NS := 0.8138
VT_LIST := LVT RVT
PART_CLOCK_TREE_OPTIONS :=
PART_CLOCK_CLUSTER_DIAMETER := 30
PART_BUDGETS_ON_WIRES := 0
TOP_LOCKUP_CLOCK_EARLY := 0
TOP_ROUTED_CLOCK_SLEW := 0
else ifeq ($(GRADE),1352)
GS := _1352
CLK_PERIOD_NS := 0.7398
VT_LIST := LVT RVT SLVT
PART_CLOCK_TREE_OPTIONS := -no_timing
PART_CLOCK_CLUSTER_DIAMETER := 50
PART_BUDGETS_ON_WIRES := 1
TOP_LOCKUP_CLOCK_EARLY := 1
TOP_ROUTED_CLOCK_SLEW := 70
else
$(error GRADE is 1228 or 1352)
endif
# outline of the top: L, the released cluster at either grade, or rect, the rectangular derivative at
# 1228.8 MHz around the same partition, built from the patched sources of flow/patched.mk. The top's
# folders, sign-off configuration and checks of the derivative carry the suffix _rect; the partition
# is the 1228.8 MHz grade's own.
OUTLINE ?= L
ifeq ($(OUTLINE),L)
TS := $(GS)
TOP_FLOORPLAN_SCRIPTS := flow/top/floorplan.tcl flow/top/pins.tcl flow/top/pin_rows.tcl
else ifeq ($(OUTLINE)$(GRADE),rect1228)
TS := _rect
TOP_FLOORPLAN_SCRIPTS := flow/top/floorplan_rect.tcl flow/top/pin_rows.tcl
else
$(error OUTLINE is L, or rect with GRADE 1228)
endif
SYNTH_VT_LIST := LVT RVT
VT_LEF := $(patsubst LVT,L,$(patsubst RVT,R,$(patsubst SLVT,SL,$(VT_LIST))))

# the thresholds of the layout, for fill that matches the implant of the cells beside it
export CELL_VT := $(VT_LEF)

corner_libs = $(foreach vt,$(or $(2),$(VT_LIST)), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

export TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF := $(foreach vt,$(VT_LEF),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export LIB_FILES := $(strip $(call corner_libs,SS))
SYNTH_LIB_FILES := $(strip $(call corner_libs,SS,$(SYNTH_VT_LIST)))
SLOW_LIB_FILES := $(LIB_FILES)
FAST_LIB_FILES := $(strip $(call corner_libs,FF))
TYPICAL_LIB_FILES := $(strip $(call corner_libs,TT))
export ADDITIONAL_LEFS := $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS := $(LIB_DIR)/fakeregfile_128x64.lib
export DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*
export THREADS
export NUM_CORES := $(THREADS)

BUILD := build

# the last whole sign-off run of each level of the grade
PART_SIGNOFF ?= $(BUILD)/signoff/pvpu_part$(GS)
TOP_SIGNOFF ?= $(BUILD)/signoff/pvpu_top$(TS)

# a stage reruns when the content of its inputs changes, not their dates
FORCE:
%/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(STAGE_SETTINGS)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

STAGE_SETTINGS = $(LIB_FILES) $(ADDITIONAL_LIBS) $(DONT_USE_CELLS) $(VT_LIST)

# a stage's log stays in its folder; on failure its tail is shown
logged = > $(1) 2>&1 || { tail -40 $(1); exit 1; }
started = @echo "$(1) started $$(date +%T)"

# partition
PART := $(BUILD)/pvpu_part$(GS)
# the top's folder, named here since the included checks name it in their prerequisites
TOP := $(BUILD)/pvpu_top$(TS)
PART_RTL := $(addprefix rtl/,pvpu_pkg.sv pvpu_part.sv pvpu_part_rf.sv pvpu_rf_macro.sv pvpu_lane.sv \
  pvpu_cmac.sv pvpu_booth_csa.sv pvpu_scaler.sv pvpu_adder_tree.sv pvpu_clock_gate.sv)
PART_SDC := flow/sdc/pvpu_grade_$(GRADE).sdc $(filter-out $(if $(GS),,%_1352.sdc),$(wildcard flow/sdc/pvpu_part*.sdc))
PART_ENV = DESIGN_NAME=pvpu_part RESULTS_DIR=$(@D) REPORTS_DIR=$(@D)
PART_CORNERS := ss ff tt
LIBS_ss := $(SLOW_LIB_FILES)
LIBS_ff := $(FAST_LIB_FILES)
LIBS_tt := $(TYPICAL_LIB_FILES)

part-synth: $(PART)/synth/pvpu_part.v
part-floorplan: $(PART)/floorplan/pvpu_part.odb
part-place: $(PART)/place/pvpu_part.odb
part-cts: $(PART)/cts/pvpu_part.odb
part-route: $(PART)/route/pvpu_part.odb
part-abstract: $(PART)/abstract/pvpu_part.lef $(foreach corner,$(PART_CORNERS),$(PART)/abstract/pvpu_part_$(corner).lib)
.PHONY: all part-synth part-floorplan part-place part-cts part-route part-final part-views part-abstract part-equiv part-check ci-part

PART_KEEP_MODULES := pvpu_lane pvpu_cmac
$(PART)/synth/inputs.sha256: $(PART_RTL) $(PART_SDC) tools/synth.tcl
$(PART)/synth/inputs.sha256: private STAGE_SETTINGS += $(PART_KEEP_MODULES)
$(PART)/synth/pvpu_part.v: $(PART)/synth/inputs.sha256
	$(call started,pvpu_part synthesis)
	@rm -rf $(@D)/stages
	@$(PART_ENV) VERILOG_FILES="$(PART_RTL)" SDC_FILE=flow/sdc/pvpu_part$(GS).sdc LIB_FILES="$(SYNTH_LIB_FILES)" \
	  SYNTH_KEEP_MODULES="$(PART_KEEP_MODULES)" DONT_USE_CELLS="$(DONT_USE_CELLS) SDF*" \
	  $(SYNTH_RUN) $(call logged,$(@D)/synth.log)
	@grep -h "^cells\|^area" $(@D)/synth_results.txt

FLOORPLAN_SCRIPTS := flow/part/settings.tcl flow/part/floorplan.tcl flow/part/pdn.tcl flow/part/pins.tcl \
  flow/common/read_sdc.tcl flow/common/spares.tcl flow/common/scan_swap.tcl
$(PART)/floorplan/inputs.sha256: $(PART)/synth/pvpu_part.v $(FLOORPLAN_SCRIPTS) $(PART_SDC)
$(PART)/floorplan/pvpu_part.odb: $(PART)/floorplan/inputs.sha256
	$(call started,pvpu_part floorplan)
	@$(PART_ENV) NETLIST=$(PART)/synth/pvpu_part.v SDC_FILE=flow/sdc/pvpu_part$(GS).sdc \
	  $(PNR_RUN) flow/part/floorplan.tcl $(call logged,$(@D)/floorplan.log)
	@grep -h "^core \|^macros \|^scan flip-flops" $(@D)/floorplan.log

PLACE_SCRIPTS := flow/part/settings.tcl flow/part/place.tcl flow/common/read_sdc.tcl \
  flow/common/spares.tcl flow/common/spares_place.tcl flow/common/scan_stitch.tcl flow/part/picture.tcl
$(PART)/place/inputs.sha256: $(PART)/floorplan/pvpu_part.odb $(PLACE_SCRIPTS) $(PART_SDC)
$(PART)/place/pvpu_part.odb: $(PART)/place/inputs.sha256
	$(call started,pvpu_part placement)
	@$(PART_ENV) FLOORPLAN_DB=$(PART)/floorplan/pvpu_part.odb SDC_FILE=flow/sdc/pvpu_part$(GS).sdc \
	  $(PNR_RUN) flow/part/place.tcl $(call logged,$(@D)/place.log)
	@DEF_FILE=$(@D)/pvpu_part.def IMAGE_FILE=$(@D)/pvpu_part.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/part/picture.tcl $(call logged,$(@D)/picture.log)
	@grep -h "^spares\|^scan\|^worst slack\|^tns\|^Design area" $(@D)/place.log

# clock tree, then setup and hold repair at the slow and fast corners together
CTS_SCRIPTS := flow/part/settings.tcl flow/part/route_settings.tcl flow/part/cts.tcl flow/common/read_sdc.tcl
$(PART)/cts/inputs.sha256: $(PART)/place/pvpu_part.odb $(CTS_SCRIPTS) $(PART_SDC)
$(PART)/cts/inputs.sha256: private STAGE_SETTINGS += $(FAST_LIB_FILES) $(PART_CLOCK_TREE_OPTIONS) \
  $(PART_CLOCK_CLUSTER_DIAMETER) $(PART_BUDGETS_ON_WIRES)
$(PART)/cts/pvpu_part.odb: $(PART)/cts/inputs.sha256
	$(call started,pvpu_part clock tree)
	@$(PART_ENV) PLACED_DB=$(PART)/place/pvpu_part.odb SDC_FILE=flow/sdc/pvpu_part$(GS).sdc \
	  SLOW_LIB_FILES="$(SLOW_LIB_FILES)" FAST_LIB_FILES="$(FAST_LIB_FILES)" \
	  CLOCK_TREE_OPTIONS="$(PART_CLOCK_TREE_OPTIONS)" CLOCK_CLUSTER_DIAMETER=$(PART_CLOCK_CLUSTER_DIAMETER) \
	  BUDGETS_ON_WIRES=$(PART_BUDGETS_ON_WIRES) \
	  $(PNR_RUN) flow/part/cts.tcl $(call logged,$(@D)/cts.log)
	@grep -h "^mean clock arrival\|^worst slack\|^tns\|^Design area" $(@D)/cts.log

# global route, repair on its wires, detailed route on M2 to M5
ROUTE_SCRIPTS := flow/part/settings.tcl flow/part/route_settings.tcl flow/part/route.tcl flow/common/read_sdc.tcl
$(PART)/route/inputs.sha256: $(PART)/cts/pvpu_part.odb $(ROUTE_SCRIPTS) $(PART_SDC)
$(PART)/route/inputs.sha256: private STAGE_SETTINGS += $(FAST_LIB_FILES) $(PART_BUDGETS_ON_WIRES)
$(PART)/route/pvpu_part.odb: $(PART)/route/inputs.sha256
	$(call started,pvpu_part routing)
	@$(PART_ENV) CTS_DB=$(PART)/cts/pvpu_part.odb SDC_FILE=flow/sdc/pvpu_part$(GS).sdc \
	  SLOW_LIB_FILES="$(SLOW_LIB_FILES)" FAST_LIB_FILES="$(FAST_LIB_FILES)" BUDGETS_ON_WIRES=$(PART_BUDGETS_ON_WIRES) \
	  $(PNR_RUN) flow/part/route.tcl $(call logged,$(@D)/route.log)
	@grep -h "^worst slack\|^tns\|GRT-9011\|^router markers" $(@D)/route.log

# Threshold recovery, for a grade whose layout may use SLVT: cells go back to LVT or RVT on the routed
# database where the margins allow (flow/common/vt_recover.tcl)
RECOVER_SCRIPTS := flow/part/settings.tcl flow/part/route_settings.tcl flow/part/recover.tcl \
  flow/common/vt_recover.tcl flow/common/read_sdc.tcl
$(PART)/recover/inputs.sha256: $(PART)/route/pvpu_part.odb $(RECOVER_SCRIPTS) $(PART_SDC)
$(PART)/recover/inputs.sha256: private STAGE_SETTINGS += $(FAST_LIB_FILES)
$(PART)/recover/pvpu_part.odb: $(PART)/recover/inputs.sha256
	$(call started,pvpu_part threshold recovery)
	@$(PART_ENV) ROUTED_DB=$(PART)/route/pvpu_part.odb SDC_FILE=flow/sdc/pvpu_part$(GS).sdc \
	  SLOW_LIB_FILES="$(SLOW_LIB_FILES)" FAST_LIB_FILES="$(FAST_LIB_FILES)" \
	  $(PNR_RUN) flow/part/recover.tcl $(call logged,$(@D)/recover.log)
	@grep -h "^vt recovery\|^worst slack\|^tns" $(@D)/recover.log
PART_ROUTED := $(if $(filter SLVT,$(VT_LIST)),$(PART)/recover,$(PART)/route)/pvpu_part.odb

# Fill, the final database, netlist and parasitics. The later outputs share the final folder,
# so each has a stamp of its own there.
FINAL := $(PART)/final
$(FINAL)/%.sha256: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(STAGE_SETTINGS)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
.PRECIOUS: $(FINAL)/%.sha256

FINISH_SCRIPTS := flow/part/route_settings.tcl flow/part/finish.tcl
$(FINAL)/finish.sha256: $(PART_ROUTED) $(FINISH_SCRIPTS)
$(addprefix $(FINAL)/pvpu_part.,odb def v spef) &: $(FINAL)/finish.sha256
	$(call started,pvpu_part finish)
	@$(PART_ENV) ROUTED_DB=$(PART_ROUTED) \
	  $(PNR_RUN) flow/part/finish.tcl $(call logged,$(@D)/finish.log)

# setup and hold of each mode at the slow and fast corners, on the extracted parasitics
PART_MODES := func shift
# explicit stamps, so that the stamp recipe above makes them
$(foreach mode,$(PART_MODES),$(FINAL)/timing_$(mode).sha256): $(FINAL)/pvpu_part.odb $(FINAL)/pvpu_part.spef flow/part/report.tcl \
  flow/common/read_sdc.tcl $(PART_SDC)
$(foreach mode,$(PART_MODES),$(FINAL)/timing_$(mode).sha256): private STAGE_SETTINGS += $(FAST_LIB_FILES)
$(FINAL)/timing_%.txt: $(FINAL)/timing_%.sha256
	$(call started,pvpu_part timing $*)
	@$(PART_ENV) MODE=$* FINAL_DB=$(FINAL)/pvpu_part.odb SPEF_FILE=$(FINAL)/pvpu_part.spef \
	  SDC_FILE=flow/sdc/pvpu_part_$*$(GS).sdc SLOW_LIB_FILES="$(SLOW_LIB_FILES)" FAST_LIB_FILES="$(FAST_LIB_FILES)" \
	  $(PNR_RUN) flow/part/report.tcl $(call logged,$(@D)/timing_$*.log)
	@grep -h "^$* \|^tns" $(@D)/timing_$*.log | tee $@

# GDS: the routed DEF with the kit's cell layouts; the register-file macro has none and stays a box
PYTHON_EXE ?= python3
CELL_GDS := $(foreach vt,$(VT_LEF),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
$(FINAL)/gds.sha256: $(FINAL)/pvpu_part.def scripts/merge_gds.py
$(FINAL)/gds.sha256: private STAGE_SETTINGS += $(CELL_GDS)
$(FINAL)/pvpu_part.gds: $(FINAL)/gds.sha256
	$(call started,pvpu_part GDS)
	@$(PYTHON_EXE) scripts/merge_gds.py --top pvpu_part --def $(FINAL)/pvpu_part.def \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) \
	  --gds $(CELL_GDS) --black-box fakeregfile_128x64 -o $@ $(call logged,$(@D)/gds.log)
	@cat $(@D)/gds.log

# views for the top, each corner in a session of its own, from the routed partition
VIEW_SCRIPTS := flow/part/abstract.tcl flow/part/timing_model.tcl flow/common/read_sdc.tcl \
  flow/sdc/pvpu_part_views.sdc flow/sdc/pvpu_part_common.sdc
$(FINAL)/views.sha256: $(FINAL)/pvpu_part.odb $(FINAL)/pvpu_part.spef $(VIEW_SCRIPTS)
$(FINAL)/views.sha256: private STAGE_SETTINGS += $(FAST_LIB_FILES) $(TYPICAL_LIB_FILES)
$(FINAL)/pvpu_part.lef: $(FINAL)/views.sha256
	$(call started,pvpu_part LEF)
	@$(PART_ENV) DB=$(FINAL)/pvpu_part.odb $(PNR_RUN) flow/part/abstract.tcl $(call logged,$(@D)/abstract.log)
$(FINAL)/pvpu_part_%.lib: $(FINAL)/views.sha256
	$(call started,pvpu_part timing view $*)
	@$(PART_ENV) DB=$(FINAL)/pvpu_part.odb SPEF_FILE=$(FINAL)/pvpu_part.spef CORNER=$* LIB_FILES="$(LIBS_$*)" \
	  SDC_FILE=flow/sdc/pvpu_part_views$(GS).sdc \
	  $(PNR_RUN) flow/part/timing_model.tcl $(call logged,$(@D)/view_$*.log)

$(FINAL)/pvpu_part.png: $(FINAL)/pvpu_part.def flow/part/picture.tcl
	@DEF_FILE=$(FINAL)/pvpu_part.def IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/part/picture.tcl $(call logged,$(@D)/picture.log)

# the README's picture of the grade's routed partition, cut to 64 colours
runs/pvpu_part$(GS)_routed.png: $(FINAL)/pvpu_part.png
	convert $< -colors 64 PNG8:$@

part-final: $(FINAL)/pvpu_part.gds $(addprefix $(FINAL)/timing_,$(addsuffix .txt,$(PART_MODES))) \
  $(FINAL)/pvpu_part.png
part-views: $(FINAL)/pvpu_part.lef $(foreach corner,$(PART_CORNERS),$(FINAL)/pvpu_part_$(corner).lib)

# the placed netlist against the RTL, scan held off and its outputs left out
part-equiv: $(PART)/equiv/pass
$(PART)/equiv/inputs.sha256: $(PART)/place/pvpu_part.odb $(PART_RTL) tools/equiv.sh scripts/remove_ports.py
$(PART)/equiv/pass: $(PART)/equiv/inputs.sha256
	$(call started,pvpu_part equivalence)
	@rm -f $@
	@EQUIV_REMOVE_PORTS="scan_out" EQUIV_CONSTANTS="scan_en: 0" \
	  $(EQUIV_RUN) $(@D) pvpu_part $(PART)/place/pvpu_part.v $(PART)/synth/stages $(PART_RTL) \
	  $(call logged,$(@D)/equiv.out)
	@tail -1 $(@D)/equiv.out | tee $@

# floorplan and scan targets held against the placed partition, and the check seen to fail on bad input
CHECK_FLOORPLAN = scripts/check_floorplan.py --settings flow/part/settings.tcl \
  --floorplan $(PART)/floorplan/pvpu_part.def --placed $(PART)/place/pvpu_part.def \
  --lef $(SC_LEF) $(ADDITIONAL_LEFS)
part-check: $(PART)/place/pvpu_part.odb
	python3 $(CHECK_FLOORPLAN)
	python3 tests/check_floorplan_bad_def.py $(PART)/place/pvpu_part.def $(CHECK_FLOORPLAN)

# trial views of the placed partition for the top, each corner in a session of its own
ABSTRACT_SCRIPTS := flow/part/abstract.tcl flow/part/timing_model.tcl flow/common/read_sdc.tcl \
  flow/sdc/pvpu_part_views.sdc flow/sdc/pvpu_part_common.sdc
$(PART)/abstract/inputs.sha256: $(PART)/place/pvpu_part.odb $(ABSTRACT_SCRIPTS)
$(PART)/abstract/inputs.sha256: private STAGE_SETTINGS += $(FAST_LIB_FILES) $(TYPICAL_LIB_FILES)
$(PART)/abstract/pvpu_part.lef: $(PART)/abstract/inputs.sha256
	$(call started,pvpu_part abstract)
	@$(PART_ENV) DB=$(PART)/place/pvpu_part.odb \
	  $(PNR_RUN) flow/part/abstract.tcl $(call logged,$(@D)/abstract.log)
$(PART)/abstract/pvpu_part_%.lib: $(PART)/abstract/inputs.sha256
	$(call started,pvpu_part timing model $*)
	@$(PART_ENV) DB=$(PART)/place/pvpu_part.odb CORNER=$* LIB_FILES="$(LIBS_$*)" \
	  SDC_FILE=flow/sdc/pvpu_part_views$(GS).sdc \
	  $(PNR_RUN) flow/part/timing_model.tcl $(call logged,$(@D)/model_$*.log)

# the partition's part of CI: the flow through placement, equivalence, floorplan and scan targets
ci-part: part-place part-equiv part-check

# the patched sources first, since the other includes name them in prerequisites
include flow/patched.mk
include $(filter-out flow/patched.mk,$(sort $(wildcard flow/*.mk)))
include tools/power.mk

# setup by path class at a stage of the partition, read from its database without changing it:
#   make part-classes CLASS_STAGE=place   (or cts, route, final)
CLASS_STAGE ?= final
CLASS_DB = $(if $(filter final,$(CLASS_STAGE)),$(FINAL),$(PART)/$(CLASS_STAGE))/pvpu_part.odb
part-classes:
	@mkdir -p $(PART)/classes
	@$(PART_ENV) STAGE=$(CLASS_STAGE) STAGE_DB=$(CLASS_DB) SDC_FILE=flow/sdc/pvpu_part_func$(GS).sdc \
	  SPEF_FILE=$(if $(filter final,$(CLASS_STAGE)),$(FINAL)/pvpu_part.spef) SLOW_LIB_FILES="$(SLOW_LIB_FILES)" \
	  REPORT_FILE=$(PART)/classes/$(CLASS_STAGE).txt \
	  $(PNR_RUN) flow/part/classes.tcl $(call logged,$(PART)/classes/$(CLASS_STAGE).log)
	@python3 scripts/timing_classes.py --summary --near 0 $(PART)/classes/$(CLASS_STAGE).txt \
	  | tee $(PART)/classes/$(CLASS_STAGE)_classes.txt
.PHONY: part-classes
