# the top reassembled on the partition's rounding ECO: the top's routed layout stays as signed off,
# and only the partitions' layout, views and netlist are the ECO's
ECO_TOP := $(BUILD)/eco_top
ECO_PART := $(BUILD)/eco/final

ECO_TOP_COPIES := $(addprefix $(ECO_TOP)/pvpu_top.,odb def v spef)

eco-top: $(ECO_TOP)/pvpu_top.gds $(ECO_TOP)/pvpu_part.lef $(ECO_TOP_COPIES)
eco-flat-timing:
	$(MAKE) flat-timing PART_FINAL=$(ECO_PART) FLAT=$(ECO_TOP)/flat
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
