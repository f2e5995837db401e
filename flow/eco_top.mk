# the top reassembled on the partition's rounding ECO: the top's routed layout stays as signed off,
# and only the partitions' layout, views and netlist are the ECO's
ECO_TOP := $(BUILD)/eco_top
ECO_PART := $(BUILD)/eco/final

ECO_TOP_COPIES := $(addprefix $(ECO_TOP)/pvpu_top.,odb def v spef)

eco-top: $(ECO_TOP)/pvpu_top.gds $(ECO_TOP)/pvpu_part.lef $(ECO_TOP_COPIES)
.PHONY: eco-top eco-flat-timing

$(ECO_TOP)/pvpu_top.gds: $(BUILD)/pvpu_top/final/pvpu_top.spef $(ECO_PART)/pvpu_part.gds flow/top/merge_gds.py
	$(call started,pvpu_top layout merge on the ECO partition)
	@mkdir -p $(@D)
	@KLAYOUT_TECH=$(PLATFORM_DIR)/KLayout/asap7.lyt DEF_FILE=$(TOP_FINAL)/pvpu_top.def \
	  ADDITIONAL_LEFS="$(TOP_MACRO_LEFS)" BLACK_BOXES=fakeram7_256x32 GDS_OUT=$@ \
	  GDS_FILES="$(foreach vt,R L,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(ECO_PART)/pvpu_part.gds" \
	  $(PYTHON_EXE) flow/top/merge_gds.py $(call logged,$(@D)/merge_gds.log)
	@grep "^merge:" $(@D)/merge_gds.log

$(ECO_TOP)/pvpu_part.lef: signoff/pvpu_part_sources.toml $(ECO_PART)/pvpu_part.lef flow/top/supply_pins.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) flow/top/supply_pins.py $(ECO_PART)/pvpu_part.lef signoff/pvpu_part_sources.toml $@

# the top's final database, netlist and parasitics beside the new layout, for the hand-off
$(ECO_TOP_COPIES): $(ECO_TOP)/pvpu_top.%: $(BUILD)/pvpu_top/final/pvpu_top.%
	@mkdir -p $(@D)
	cp $< $@

# flat timing of both levels with the ECO partition, which brings SLVT cells, so its views are read too
ECO_FLAT := $(ECO_TOP)/flat
ECO_FLAT_SC_LEF = $(SC_LEF) $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
ECO_FLAT_INPUTS = PART_NETLIST=$(ECO_PART)/pvpu_part.v TOP_NETLIST=$(BUILD)/pvpu_top/final/pvpu_top.v \
  PART_SPEF=$(ECO_FLAT)/pvpu_part.spef TOP_SPEF=$(BUILD)/pvpu_top/final/pvpu_top.spef SC_LEF="$(ECO_FLAT_SC_LEF)" \
  MACRO_LEFS="$(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(ADDITIONAL_LEFS)"

eco-flat-timing: $(foreach mode,func shift,$(foreach corner,ss ff,$(ECO_FLAT)/flat_$(mode)_$(corner).pass))
	@cat $(^:.pass=.txt)

$(ECO_FLAT)/pvpu_part.spef: $(ECO_PART)/pvpu_part.def flow/top/extract.tcl
	@mkdir -p $(@D)
	@DEF_FILE=$< SPEF_OUT=$@ SC_LEF="$(ECO_FLAT_SC_LEF)" MACRO_LEFS="$(ADDITIONAL_LEFS)" \
	  $(PNR_RUN) flow/top/extract.tcl $(call logged,$(@D)/extract_part.log)

$(ECO_FLAT)/flat_%.pass: $(ECO_FLAT)/pvpu_part.spef $(ECO_PART)/pvpu_part.v flow/top/flat_timing.tcl \
  flow/top/clock_report.tcl flow/common/edge_slack.tcl
	$(call started,ECO flat timing $*)
	@mode=$(word 1,$(subst _, ,$*)); corner=$(word 2,$(subst _, ,$*)); \
	  REPORTS_DIR=$(@D) MODE=$$mode CORNER=$$corner SDC_FILE=flow/sdc/pvpu_top_$$mode.sdc \
	  LIB_FILES="$(call eco_libs,$(word 2,$(subst _, ,$(subst ss,SS,$(subst ff,FF,$*))))) \
	  $(LIB_DIR)/fakeram7_256x32.lib $(LIB_DIR)/fakeregfile_128x64.lib" $(ECO_FLAT_INPUTS) \
	  $(PNR_RUN) flow/top/flat_timing.tcl $(call logged,$(@D)/flat_$*.log)
	@grep -h "^result" $(@D)/flat_$*.txt > $@
