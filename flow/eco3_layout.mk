# the metal-only layout of release 1.1 on the released partition of release 1.0, in $(ECO2_FINAL), which
# make eco2 builds and which is never a prerequisite here
eco3-route: $(ECO3)/route/pvpu_part.odb
.PHONY: eco3-route

# the spare gates that the change takes, and their connections
$(ECO3)/patch/inputs.sha256: flow/eco3/patch.py
$(ECO3)/patch/inputs.sha256: private STAGE_SETTINGS = $(shell sha256sum $(ECO2_FINAL)/pvpu_part.def)
$(ECO3)/patch/patch.txt: $(ECO3)/patch/inputs.sha256
	@python3 flow/eco3/patch.py --def $(ECO2_FINAL)/pvpu_part.def --out $@ $(call logged,$(@D)/patch.log)
	@cat $(@D)/patch.log

# the patch on the released database, with the nets that it touches
$(ECO3)/connect/inputs.sha256: $(ECO3)/patch/patch.txt flow/part/settings.tcl flow/eco3/patch.tcl
$(ECO3)/connect/inputs.sha256: private STAGE_SETTINGS += $(shell sha256sum $(ECO2_FINAL)/pvpu_part.odb)
$(addprefix $(ECO3)/connect/,pvpu_part.def touched_nets.txt rewired_nets.txt new_cells.txt) &: \
  $(ECO3)/connect/inputs.sha256
	$(call started,pvpu_part saturation ECO connections)
	@$(ECO3_ENV) RELEASED_DB=$(ECO2_FINAL)/pvpu_part.odb PATCH_FILE=$(ECO3)/patch/patch.txt \
	  $(ECO3_PNR_RUN) flow/eco3/patch.tcl $(call logged,$(@D)/patch.log)
	@grep -h "^patch\|^nets" $(@D)/patch.log

# the new nets routed in a session of their own among the released wires, which may make way, with
# the clock nets held; the routed nets are then spliced into the patched DEF
$(ECO3)/route/inputs.sha256: $(ECO3)/connect/pvpu_part.def flow/part/settings.tcl flow/eco3/route.tcl \
  flow/eco3/splice.py
$(addprefix $(ECO3)/route/,routed_nets.def routed_nets.txt) &: $(ECO3)/route/inputs.sha256
	$(call started,pvpu_part saturation ECO routing)
	@$(ECO3_ENV) $(ECO2_LEF_ENV) PATCHED_DEF=$(ECO3)/connect/pvpu_part.def \
	  TOUCHED_NETS=$(ECO3)/connect/touched_nets.txt REWIRED_NETS=$(ECO3)/connect/rewired_nets.txt \
	  $(ECO3_PNR_RUN) flow/eco3/route.tcl $(call logged,$(@D)/route.log)
	@grep -h "^nets routed\|^held\|^router markers" $(@D)/route.log
	@grep "^router markers" $(@D)/route.log | tail -1 | grep -q "^router markers 0" \
	  || { rm -f $(@D)/routed_nets.def; echo "routing: markers left"; exit 1; }
$(ECO3)/route/pvpu_part.def: $(ECO3)/route/routed_nets.def
	@python3 flow/eco3/splice.py --patched $(ECO3)/connect/pvpu_part.def --routed $< \
	  --nets $(ECO3)/route/routed_nets.txt --out $@
$(ECO3)/route/pvpu_part.odb: $(ECO3)/route/pvpu_part.def flow/eco2/load.tcl
	@$(ECO3_ENV) $(ECO2_LEF_ENV) ROUTED_DEF=$< $(ECO3_PNR_RUN) flow/eco2/load.tcl $(call logged,$(@D)/load.log)

# the final database, netlist and parasitics, with the released fill
eco3-final: $(ECO3_FINAL)/pvpu_part.gds $(ECO3_FINAL)/pvpu_part.lef \
  $(foreach corner,$(PART_CORNERS),$(ECO3_FINAL)/pvpu_part_$(corner).lib) $(ECO3_FINAL)/lef_check.txt \
  $(addprefix $(ECO3_FINAL)/timing_,$(addsuffix .txt,$(PART_MODES))) $(ECO3_FINAL)/count.txt
eco3-equiv: $(ECO3)/equiv/pass
eco3: eco3-cases eco3-synth eco3-final eco3-equiv
.PHONY: eco3 eco3-final eco3-equiv eco3-top eco3-flat-timing eco3-checks

$(ECO3_FINAL)/finish.sha256: $(ECO3)/route/pvpu_part.odb flow/eco3/finish.tcl
$(addprefix $(ECO3_FINAL)/pvpu_part.,odb def v spef) &: $(ECO3_FINAL)/finish.sha256
	$(call started,pvpu_part saturation ECO finish)
	@$(ECO3_ENV) ROUTED_DB=$(ECO3)/route/pvpu_part.odb PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(ECO3_PNR_RUN) flow/eco3/finish.tcl $(call logged,$(@D)/finish.log)

# cells, spares, wires and layers against the released layout
$(ECO3_FINAL)/count.txt: $(ECO3_FINAL)/pvpu_part.def flow/eco3/count.py flow/eco3/splice.py
	@python3 flow/eco3/count.py --released $(ECO2_FINAL)/pvpu_part.def --final $< \
	  --touched $(ECO3)/connect/touched_nets.txt > $@.new
	@mv $@.new $@
	@grep -v "^moved" $@

ECO3_TIMING_STAMPS := $(foreach mode,$(PART_MODES),$(ECO3_FINAL)/timing_$(mode).sha256)
$(ECO3_TIMING_STAMPS): $(ECO3_FINAL)/pvpu_part.odb $(ECO3_FINAL)/pvpu_part.spef flow/part/report.tcl \
  flow/common/read_sdc.tcl $(PART_SDC)
$(ECO3_TIMING_STAMPS): private STAGE_SETTINGS += $(FAST_LIB_FILES)
$(ECO3_FINAL)/timing_%.txt: $(ECO3_FINAL)/timing_%.sha256
	$(call started,pvpu_part saturation ECO timing $*)
	@$(ECO3_ENV) MODE=$* FINAL_DB=$(ECO3_FINAL)/pvpu_part.odb SPEF_FILE=$(ECO3_FINAL)/pvpu_part.spef \
	  SDC_FILE=flow/sdc/pvpu_part_$*.sdc SLOW_LIB_FILES="$(SLOW_LIB_FILES)" FAST_LIB_FILES="$(FAST_LIB_FILES)" \
	  $(ECO3_PNR_RUN) flow/part/report.tcl $(call logged,$(@D)/timing_$*.log)
	@grep -h "^$* \|^tns" $(@D)/timing_$*.log | tee $@

$(ECO3_FINAL)/gds.sha256: $(ECO3_FINAL)/pvpu_part.def scripts/merge_gds.py
$(ECO3_FINAL)/gds.sha256: private STAGE_SETTINGS += $(CELL_GDS)
$(ECO3_FINAL)/pvpu_part.gds: $(ECO3_FINAL)/gds.sha256
	$(call started,pvpu_part saturation ECO GDS)
	@$(PYTHON_EXE) scripts/merge_gds.py --top pvpu_part --def $(ECO3_FINAL)/pvpu_part.def \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) \
	  --gds $(CELL_GDS) --black-box fakeregfile_128x64 -o $@ $(call logged,$(@D)/gds.log)
	@cat $(@D)/gds.log

# views for the top, each corner in a session of its own
$(ECO3_FINAL)/views.sha256: $(ECO3_FINAL)/pvpu_part.odb $(ECO3_FINAL)/pvpu_part.spef $(VIEW_SCRIPTS)
$(ECO3_FINAL)/views.sha256: private STAGE_SETTINGS += $(FAST_LIB_FILES) $(TYPICAL_LIB_FILES)
$(ECO3_FINAL)/pvpu_part.lef: $(ECO3_FINAL)/views.sha256
	$(call started,pvpu_part saturation ECO LEF)
	@$(ECO3_ENV) DB=$(ECO3_FINAL)/pvpu_part.odb $(ECO3_PNR_RUN) flow/part/abstract.tcl $(call logged,$(@D)/abstract.log)
$(ECO3_FINAL)/pvpu_part_%.lib: $(ECO3_FINAL)/views.sha256
	$(call started,pvpu_part saturation ECO timing view $*)
	@$(ECO3_ENV) DB=$(ECO3_FINAL)/pvpu_part.odb SPEF_FILE=$(ECO3_FINAL)/pvpu_part.spef CORNER=$* LIB_FILES="$(LIBS_$*)" \
	  SDC_FILE=flow/sdc/pvpu_part_views.sdc \
	  $(ECO3_PNR_RUN) flow/part/timing_model.tcl $(call logged,$(@D)/view_$*.log)

$(ECO3_FINAL)/lef_check.txt: $(ECO3_FINAL)/pvpu_part.lef flow/eco/check_lef.py
	@$(ECO_LEF_CHECK) --new $< > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

# the final netlist against the RTL with both patches, scan held off and its outputs left out
$(ECO3)/equiv/inputs.sha256: $(ECO3_FINAL)/pvpu_part.v $(ECO3_SRC)/patched $(ECO3)/synth/pvpu_part.v tools/equiv.sh \
  scripts/remove_ports.py
$(ECO3)/equiv/pass: $(ECO3)/equiv/inputs.sha256
	$(call started,pvpu_part saturation ECO equivalence)
	@rm -f $@
	@THREADS=4 LIB_FILES="$(LIB_FILES)" EQUIV_REMOVE_PORTS="scan_out" EQUIV_CONSTANTS="scan_en: 0" \
	  $(EQUIV_RUN) $(@D) pvpu_part $(ECO3_FINAL)/pvpu_part.v $(ECO3)/synth/stages $(ECO3_RTL) \
	  $(call logged,$(@D)/equiv.out)
	@tail -1 $(@D)/equiv.out | tee $@

# the top reassembled on this partition: the top's routed layout stays as signed off
ECO3_TOP := $(BUILD)/eco3_top
ECO3_TOP_COPIES := $(addprefix $(ECO3_TOP)/pvpu_top.,odb def v spef)
eco3-top: $(ECO3_TOP)/pvpu_top.gds $(ECO3_TOP)/pvpu_part.lef $(ECO3_TOP_COPIES)

$(ECO3_TOP)/pvpu_top.gds: $(BUILD)/pvpu_top/final/pvpu_top.spef $(ECO3_FINAL)/pvpu_part.gds flow/top/merge_gds.py
	$(call started,pvpu_top layout merge on the saturation ECO partition)
	@mkdir -p $(@D)
	@KLAYOUT_TECH=$(PLATFORM_DIR)/KLayout/asap7.lyt DEF_FILE=$(TOP_FINAL)/pvpu_top.def \
	  ADDITIONAL_LEFS="$(TOP_MACRO_LEFS)" BLACK_BOXES=fakeram7_256x32 GDS_OUT=$@ \
	  GDS_FILES="$(foreach vt,R L,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(ECO3_FINAL)/pvpu_part.gds" \
	  $(PYTHON_EXE) flow/top/merge_gds.py $(call logged,$(@D)/merge_gds.log)
	@grep "^merge:" $(@D)/merge_gds.log

$(ECO3_TOP)/pvpu_part.lef: signoff/pvpu_part_sources.toml $(ECO3_FINAL)/pvpu_part.lef flow/top/supply_pins.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) flow/top/supply_pins.py $(ECO3_FINAL)/pvpu_part.lef signoff/pvpu_part_sources.toml $@

$(ECO3_TOP_COPIES): $(ECO3_TOP)/pvpu_top.%: $(BUILD)/pvpu_top/final/pvpu_top.%
	@mkdir -p $(@D)
	cp $< $@

# flat timing of both levels with this partition
ECO3_FLAT := $(ECO3_TOP)/flat
ECO3_FLAT_INPUTS = PART_NETLIST=$(ECO3_FINAL)/pvpu_part.v TOP_NETLIST=$(BUILD)/pvpu_top/final/pvpu_top.v \
  PART_SPEF=$(ECO3_FLAT)/pvpu_part.spef TOP_SPEF=$(BUILD)/pvpu_top/final/pvpu_top.spef \
  MACRO_LEFS="$(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(ADDITIONAL_LEFS)"

eco3-flat-timing: $(foreach mode,func shift,$(foreach corner,ss ff,$(ECO3_FLAT)/flat_$(mode)_$(corner).pass))
	@cat $(^:.pass=.txt)

$(ECO3_FLAT)/pvpu_part.spef: $(ECO3_FINAL)/pvpu_part.def flow/top/extract.tcl
	@mkdir -p $(@D)
	@DEF_FILE=$< SPEF_OUT=$@ MACRO_LEFS="$(ADDITIONAL_LEFS)" \
	  $(PNR_RUN) flow/top/extract.tcl $(call logged,$(@D)/extract_part.log)

$(ECO3_FLAT)/flat_%.pass: $(ECO3_FLAT)/pvpu_part.spef $(ECO3_FINAL)/pvpu_part.v flow/top/flat_timing.tcl \
  flow/top/clock_report.tcl flow/common/edge_slack.tcl
	$(call started,saturation ECO flat timing $*)
	@mode=$(word 1,$(subst _, ,$*)); corner=$(word 2,$(subst _, ,$*)); \
	  REPORTS_DIR=$(@D) MODE=$$mode CORNER=$$corner SDC_FILE=flow/sdc/pvpu_top_$$mode.sdc \
	  LIB_FILES="$(call FLAT_LIBS,$(word 2,$(subst _, ,$*)))" $(ECO3_FLAT_INPUTS) \
	  $(PNR_RUN) flow/top/flat_timing.tcl $(call logged,$(@D)/flat_$*.log)
	@grep -h "^result" $(@D)/flat_$*.txt > $@

# the project's own checks on this partition: scan shift through its eight chains, and its cells by
# threshold flavour with its utilization
eco3-checks: $(ECO3_FINAL)/pvpu_part.v $(ECO3_FINAL)/pvpu_part.def
	$(call part_scan,$(CHECKS)/eco3_scan,$(ECO3_FINAL)/pvpu_part.v)
	$(call cell_stats,pvpu_part=$(ECO3_FINAL)/pvpu_part.def)

# release 1.1, handed off and signed off by make signoff, in these runs
RELEASE11_PART = $(ECO3_FINAL)
RELEASE11_TOP = $(ECO3_TOP)
RELEASE11_PART_RUN := eco3-part-signoff-1
RELEASE11_TOP_RUN := eco3-top-signoff-1

# the scalers' end of the partition: new nets in red, released nets with new pins in orange, the spares
# taken in blue and the result registers in green
runs/pvpu_part_eco3.png: $(ECO3_FINAL)/pvpu_part.gds flow/eco3/picture.py
	$(PYTHON_EXE) flow/eco3/picture.py --gds $< --def $(ECO3_FINAL)/pvpu_part.def \
	  --released-def $(ECO2_FINAL)/pvpu_part.def --area 0 66 63.504 110 --out $@

# setup slack from the result registers and through the new bit 0, on release 1.0's partition and on
# this one, flow's extraction
eco3-paths: $(ECO3_FINAL)/paths.txt $(ECO3)/released_paths.txt
.PHONY: eco3-paths
$(ECO3_FINAL)/paths.txt $(ECO3)/released_paths.txt: $(ECO3_FINAL)/pvpu_part.spef flow/eco3/paths.tcl \
  flow/common/read_sdc.tcl
	@$(ECO3_ENV) FINAL_DB=$(ECO3_FINAL)/pvpu_part.odb SPEF_FILE=$(ECO3_FINAL)/pvpu_part.spef \
	  SDC_FILE=flow/sdc/pvpu_part_func.sdc PATHS_FILE=$(ECO3_FINAL)/paths.txt \
	  SLOW_LIB_FILES="$(SLOW_LIB_FILES)" FAST_LIB_FILES="$(FAST_LIB_FILES)" \
	  $(ECO3_PNR_RUN) flow/eco3/paths.tcl $(call logged,$(ECO3_FINAL)/paths.log)
	@$(ECO3_ENV) FINAL_DB=$(ECO2_FINAL)/pvpu_part.odb SPEF_FILE=$(ECO2_FINAL)/pvpu_part.spef \
	  SDC_FILE=flow/sdc/pvpu_part_func.sdc PATHS_FILE=$(ECO3)/released_paths.txt \
	  SLOW_LIB_FILES="$(SLOW_LIB_FILES)" FAST_LIB_FILES="$(FAST_LIB_FILES)" \
	  $(ECO3_PNR_RUN) flow/eco3/paths.tcl $(call logged,$(ECO3)/released_paths.log)
	@cat $(ECO3)/released_paths.txt $(ECO3_FINAL)/paths.txt
