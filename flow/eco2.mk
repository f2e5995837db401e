# the second rounding ECO: one gate on each bit 0 of the results, its side term computed beside the
# scaler from the dump registers and a copy of the block exponent, routed among the frozen wires. It
# reads the patched sources and their synthesis from the first ECO's folder, which make eco2 builds,
# and the frozen partition in $(PART), which it never rebuilds.
ECO2 := $(BUILD)/eco2
ECO2_FINAL := $(ECO2)/final

# this is the released ECO, handed off and signed off by make signoff, in these runs
RELEASED_ECO_PART = $(ECO2_FINAL)
RELEASED_ECO_TOP = $(ECO2_TOP)
RELEASED_ECO_PART_RUN := eco2-part-signoff-1
RELEASED_ECO_TOP_RUN := eco2-top-signoff-1
ECO2_ENV = DESIGN_NAME=pvpu_part RESULTS_DIR=$(@D) REPORTS_DIR=$(@D) THREADS=4 NUM_CORES=4
ECO2_PNR_RUN = $(PNR) -no_init -no_splash -threads 4 -exit
ECO2_LEF_ENV = TECH_LEF=$(TECH_LEF) SC_LEF="$(SC_LEF)" ADDITIONAL_LEFS="$(ADDITIONAL_LEFS)"

# the spare kinds that the change takes. Spare NAND2 and NOR2 gates as well left 95 router markers
# after six calls, since every spare stands at the ends of the pin channels (eco2-part-1)
ECO2_SPARE_KINDS := INVx2

eco2-keep: $(ECO2)/keep/round_keep.v
eco2-route: $(ECO2)/route/pvpu_part.odb
eco2-final: $(ECO2_FINAL)/pvpu_part.gds $(ECO2_FINAL)/pvpu_part.lef \
  $(foreach corner,$(PART_CORNERS),$(ECO2_FINAL)/pvpu_part_$(corner).lib) $(ECO2_FINAL)/lef_check.txt \
  $(addprefix $(ECO2_FINAL)/timing_,$(addsuffix .txt,$(PART_MODES))) $(ECO2_FINAL)/count.txt
eco2-equiv: $(ECO2)/equiv/pass
eco2: eco-cases eco-synth eco2-final eco2-equiv
.PHONY: eco2 eco2-keep eco2-route eco2-final eco2-equiv eco2-top eco2-flat-timing

$(ECO2)/%.sha256: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(STAGE_SETTINGS)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
.PRECIOUS: $(ECO2)/%.sha256

# the side term, mapped on its own against a period that leaves the gate on bit 0 its slack
$(ECO2)/keep/inputs.sha256: flow/eco2/round_keep.sv flow/sdc/round_keep.sdc
$(ECO2)/keep/round_keep.v: $(ECO2)/keep/inputs.sha256
	$(call started,pvpu_part ECO side term)
	@$(call synth_module,round_keep,$(SLOW_LIB_FILES),flow/sdc/round_keep.sdc,$(DONT_USE_CELLS),$@, \
	  flow/eco2/round_keep.sv) $(call logged,$(@D)/synth.log)
	@grep -o "[0-9]* cells, 0 of them registers, area [0-9.]*" $(@D)/synth.log

# the patch: the side term of each lane, the exponent's copy and the gates on bit 0
$(ECO2)/patch/inputs.sha256: $(ECO2)/keep/round_keep.v flow/eco2/patch.py
$(ECO2)/patch/inputs.sha256: private STAGE_SETTINGS = $(ECO2_SPARE_KINDS) $(shell sha256sum $(ECO_FROZEN)/pvpu_part.def)
$(ECO2)/patch/patch.txt: $(ECO2)/patch/inputs.sha256
	@python3 flow/eco2/patch.py --netlist $(ECO2)/keep/round_keep.v --frozen-def $(ECO_FROZEN)/pvpu_part.def \
	  --spare-kinds $(ECO2_SPARE_KINDS) --out $@ $(call logged,$(@D)/patch.log)
	@cat $(@D)/patch.log

# the new cells placed among the locked frozen ones
ECO2_PLACE_SCRIPTS := flow/part/settings.tcl flow/part/route_settings.tcl flow/eco2/place.tcl flow/common/read_sdc.tcl
$(ECO2)/place/inputs.sha256: $(ECO2)/patch/patch.txt $(ECO2_PLACE_SCRIPTS) $(PART_SDC)
$(ECO2)/place/inputs.sha256: private STAGE_SETTINGS += $(FAST_LIB_FILES) \
  $(shell sha256sum $(ECO_FROZEN)/pvpu_part.odb $(ECO_FROZEN)/pvpu_part.spef)
$(addprefix $(ECO2)/place/,pvpu_part.def touched_nets.txt new_cells.txt critical_nets.txt) &: $(ECO2)/place/inputs.sha256
	$(call started,pvpu_part ECO placement)
	@$(ECO2_ENV) FROZEN_DB=$(ECO_FROZEN)/pvpu_part.odb FROZEN_SPEF=$(ECO_FROZEN)/pvpu_part.spef \
	  PATCH_FILE=$(ECO2)/patch/patch.txt \
	  SDC_FILE=flow/sdc/pvpu_part.sdc SLOW_LIB_FILES="$(SLOW_LIB_FILES)" FAST_LIB_FILES="$(FAST_LIB_FILES)" \
	  $(ECO2_PNR_RUN) flow/eco2/place.tcl $(call logged,$(@D)/place.log)
	@grep -h "^patch\|^fill\|^nets" $(@D)/place.log

# the changed nets routed in a session of their own, the other frozen wires held, then spliced back
$(ECO2)/route/inputs.sha256: $(ECO2)/place/pvpu_part.def flow/part/settings.tcl flow/eco2/route.tcl flow/eco2/splice.py
# a held net that markers still name is set free for the next call, three calls at most
$(addprefix $(ECO2)/route/,routed_nets.def routed_nets.txt) &: $(ECO2)/route/inputs.sha256
	$(call started,pvpu_part ECO routing)
	@: > $(@D)/free_nets.txt
	@for call in 1 2 3; do \
	  $(ECO2_ENV) $(ECO2_LEF_ENV) PATCHED_DEF=$(ECO2)/place/pvpu_part.def FREE_NETS=$(@D)/free_nets.txt \
	    TOUCHED_NETS=$(ECO2)/place/touched_nets.txt NEW_CELLS=$(ECO2)/place/new_cells.txt \
	    CRITICAL_NETS=$(ECO2)/place/critical_nets.txt $(ECO2_PNR_RUN) flow/eco2/route.tcl > $(@D)/route_$$call.log 2>&1 || { tail -20 $(@D)/route_$$call.log; exit 1; }; \
	  cp $(@D)/route_$$call.log $(@D)/route.log; \
	  grep -h "^frozen nets\|^held\|^router markers" $(@D)/route.log; \
	  grep "^router markers" $(@D)/route.log | tail -1 | grep -q "^router markers 0" && break; \
	  cat $(@D)/blockers.txt >> $(@D)/free_nets.txt; \
	done
	@grep "^router markers" $(@D)/route.log | tail -1 | grep -q "^router markers 0" \
	  || { rm -f $(@D)/routed_nets.def; echo "routing: markers left"; exit 1; }
$(ECO2)/route/pvpu_part.def: $(ECO2)/route/routed_nets.def
	@python3 flow/eco2/splice.py --patched $(ECO2)/place/pvpu_part.def --routed $< \
	  --nets $(ECO2)/route/routed_nets.txt --out $@
$(ECO2)/route/pvpu_part.odb: $(ECO2)/route/pvpu_part.def flow/eco2/load.tcl
	@$(ECO2_ENV) $(ECO2_LEF_ENV) ROUTED_DEF=$< $(ECO2_PNR_RUN) flow/eco2/load.tcl $(call logged,$(@D)/load.log)

# fill, the final database, netlist and parasitics, by the partition's own finish
$(ECO2_FINAL)/finish.sha256: $(ECO2)/route/pvpu_part.odb flow/part/route_settings.tcl flow/part/finish.tcl
$(addprefix $(ECO2_FINAL)/pvpu_part.,odb def v spef) &: $(ECO2_FINAL)/finish.sha256
	$(call started,pvpu_part ECO finish)
	@$(ECO2_ENV) ROUTED_DB=$(ECO2)/route/pvpu_part.odb \
	  $(ECO2_PNR_RUN) flow/part/finish.tcl $(call logged,$(@D)/finish.log)

# cells, spares and wires against the frozen layout
$(ECO2_FINAL)/count.txt: $(ECO2_FINAL)/pvpu_part.def flow/eco2/count.py
	@python3 flow/eco2/count.py --frozen $(ECO_FROZEN)/pvpu_part.def --final $< \
	  --touched $(ECO2)/place/touched_nets.txt > $@.new
	@mv $@.new $@
	@grep -v "^moved" $@

ECO2_TIMING_STAMPS := $(foreach mode,$(PART_MODES),$(ECO2_FINAL)/timing_$(mode).sha256)
$(ECO2_TIMING_STAMPS): $(ECO2_FINAL)/pvpu_part.odb $(ECO2_FINAL)/pvpu_part.spef flow/part/report.tcl \
  flow/common/read_sdc.tcl $(PART_SDC)
$(ECO2_TIMING_STAMPS): private STAGE_SETTINGS += $(FAST_LIB_FILES)
$(ECO2_FINAL)/timing_%.txt: $(ECO2_FINAL)/timing_%.sha256
	$(call started,pvpu_part ECO timing $*)
	@$(ECO2_ENV) MODE=$* FINAL_DB=$(ECO2_FINAL)/pvpu_part.odb SPEF_FILE=$(ECO2_FINAL)/pvpu_part.spef \
	  SDC_FILE=flow/sdc/pvpu_part_$*.sdc SLOW_LIB_FILES="$(SLOW_LIB_FILES)" FAST_LIB_FILES="$(FAST_LIB_FILES)" \
	  $(ECO2_PNR_RUN) flow/part/report.tcl $(call logged,$(@D)/timing_$*.log)
	@grep -h "^$* \|^tns" $(@D)/timing_$*.log | tee $@

$(ECO2_FINAL)/gds.sha256: $(ECO2_FINAL)/pvpu_part.def scripts/merge_gds.py
$(ECO2_FINAL)/gds.sha256: private STAGE_SETTINGS += $(CELL_GDS)
$(ECO2_FINAL)/pvpu_part.gds: $(ECO2_FINAL)/gds.sha256
	$(call started,pvpu_part ECO GDS)
	@$(PYTHON_EXE) scripts/merge_gds.py --top pvpu_part --def $(ECO2_FINAL)/pvpu_part.def \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) \
	  --gds $(CELL_GDS) --black-box fakeregfile_128x64 -o $@ $(call logged,$(@D)/gds.log)
	@cat $(@D)/gds.log

# views for the top, each corner in a session of its own, with the partition's own scripts
$(ECO2_FINAL)/views.sha256: $(ECO2_FINAL)/pvpu_part.odb $(ECO2_FINAL)/pvpu_part.spef $(VIEW_SCRIPTS)
$(ECO2_FINAL)/views.sha256: private STAGE_SETTINGS += $(FAST_LIB_FILES) $(TYPICAL_LIB_FILES)
$(ECO2_FINAL)/pvpu_part.lef: $(ECO2_FINAL)/views.sha256
	$(call started,pvpu_part ECO LEF)
	@$(ECO2_ENV) DB=$(ECO2_FINAL)/pvpu_part.odb $(ECO2_PNR_RUN) flow/part/abstract.tcl $(call logged,$(@D)/abstract.log)
$(ECO2_FINAL)/pvpu_part_%.lib: $(ECO2_FINAL)/views.sha256
	$(call started,pvpu_part ECO timing view $*)
	@$(ECO2_ENV) DB=$(ECO2_FINAL)/pvpu_part.odb SPEF_FILE=$(ECO2_FINAL)/pvpu_part.spef CORNER=$* LIB_FILES="$(LIBS_$*)" \
	  SDC_FILE=flow/sdc/pvpu_part_views.sdc \
	  $(ECO2_PNR_RUN) flow/part/timing_model.tcl $(call logged,$(@D)/view_$*.log)

$(ECO2_FINAL)/lef_check.txt: $(ECO2_FINAL)/pvpu_part.lef flow/eco/check_lef.py
	@$(ECO_LEF_CHECK) --new $< > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

$(ECO2_FINAL)/pvpu_part.png: $(ECO2_FINAL)/pvpu_part.def flow/part/picture.tcl
	@DEF_FILE=$< IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/part/picture.tcl $(call logged,$(@D)/picture.log)

# the scalers' end of the partition, new cells in red and the spare inverters in use in blue
runs/pvpu_part_eco2.png: $(ECO2_FINAL)/pvpu_part.gds flow/eco2/picture.py
	$(PYTHON_EXE) flow/eco2/picture.py --gds $< --def $(ECO2_FINAL)/pvpu_part.def \
	  --frozen-def $(ECO_FROZEN)/pvpu_part.def --out $@

# the final netlist against the patched RTL, scan held off and its outputs left out
$(ECO2)/equiv/inputs.sha256: $(ECO2_FINAL)/pvpu_part.v $(ECO_SRC)/patched $(ECO)/synth/pvpu_part.v tools/equiv.sh \
  scripts/remove_ports.py
$(ECO2)/equiv/pass: $(ECO2)/equiv/inputs.sha256
	$(call started,pvpu_part ECO equivalence)
	@rm -f $@
	@THREADS=4 LIB_FILES="$(LIB_FILES)" EQUIV_REMOVE_PORTS="scan_out" EQUIV_CONSTANTS="scan_en: 0" \
	  $(EQUIV_RUN) $(@D) pvpu_part $(ECO2_FINAL)/pvpu_part.v $(ECO)/synth/stages $(ECO_RTL) \
	  $(call logged,$(@D)/equiv.out)
	@tail -1 $(@D)/equiv.out | tee $@

# the top reassembled on this partition: the top's routed layout stays as signed off
ECO2_TOP := $(BUILD)/eco2_top
ECO2_TOP_COPIES := $(addprefix $(ECO2_TOP)/pvpu_top.,odb def v spef)
eco2-top: $(ECO2_TOP)/pvpu_top.gds $(ECO2_TOP)/pvpu_part.lef $(ECO2_TOP_COPIES)

$(ECO2_TOP)/pvpu_top.gds: $(BUILD)/pvpu_top/final/pvpu_top.spef $(ECO2_FINAL)/pvpu_part.gds flow/top/merge_gds.py
	$(call started,pvpu_top layout merge on the second ECO partition)
	@mkdir -p $(@D)
	@KLAYOUT_TECH=$(PLATFORM_DIR)/KLayout/asap7.lyt DEF_FILE=$(TOP_FINAL)/pvpu_top.def \
	  ADDITIONAL_LEFS="$(TOP_MACRO_LEFS)" BLACK_BOXES=fakeram7_256x32 GDS_OUT=$@ \
	  GDS_FILES="$(foreach vt,R L,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(ECO2_FINAL)/pvpu_part.gds" \
	  $(PYTHON_EXE) flow/top/merge_gds.py $(call logged,$(@D)/merge_gds.log)
	@grep "^merge:" $(@D)/merge_gds.log

$(ECO2_TOP)/pvpu_part.lef: signoff/pvpu_part_sources.toml $(ECO2_FINAL)/pvpu_part.lef flow/top/supply_pins.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) flow/top/supply_pins.py $(ECO2_FINAL)/pvpu_part.lef signoff/pvpu_part_sources.toml $@

$(ECO2_TOP_COPIES): $(ECO2_TOP)/pvpu_top.%: $(BUILD)/pvpu_top/final/pvpu_top.%
	@mkdir -p $(@D)
	cp $< $@

# flat timing of both levels with this partition
ECO2_FLAT := $(ECO2_TOP)/flat
ECO2_FLAT_INPUTS = PART_NETLIST=$(ECO2_FINAL)/pvpu_part.v TOP_NETLIST=$(BUILD)/pvpu_top/final/pvpu_top.v \
  PART_SPEF=$(ECO2_FLAT)/pvpu_part.spef TOP_SPEF=$(BUILD)/pvpu_top/final/pvpu_top.spef \
  MACRO_LEFS="$(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(ADDITIONAL_LEFS)"

eco2-flat-timing: $(foreach mode,func shift,$(foreach corner,ss ff,$(ECO2_FLAT)/flat_$(mode)_$(corner).pass))
	@cat $(^:.pass=.txt)

$(ECO2_FLAT)/pvpu_part.spef: $(ECO2_FINAL)/pvpu_part.def flow/top/extract.tcl
	@mkdir -p $(@D)
	@DEF_FILE=$< SPEF_OUT=$@ MACRO_LEFS="$(ADDITIONAL_LEFS)" \
	  $(PNR_RUN) flow/top/extract.tcl $(call logged,$(@D)/extract_part.log)

$(ECO2_FLAT)/flat_%.pass: $(ECO2_FLAT)/pvpu_part.spef $(ECO2_FINAL)/pvpu_part.v flow/top/flat_timing.tcl \
  flow/top/clock_report.tcl flow/common/edge_slack.tcl
	$(call started,second ECO flat timing $*)
	@mode=$(word 1,$(subst _, ,$*)); corner=$(word 2,$(subst _, ,$*)); \
	  REPORTS_DIR=$(@D) MODE=$$mode CORNER=$$corner SDC_FILE=flow/sdc/pvpu_top_$$mode.sdc \
	  LIB_FILES="$(call FLAT_LIBS,$(word 2,$(subst _, ,$*)))" $(ECO2_FLAT_INPUTS) \
	  $(PNR_RUN) flow/top/flat_timing.tcl $(call logged,$(@D)/flat_$*.log)
	@grep -h "^result" $(@D)/flat_$*.txt > $@

# the project's own checks on the partition of this ECO: scan shift through its eight chains, and its
# cells by threshold flavour with its utilization
eco2-checks: $(ECO2_FINAL)/pvpu_part.v $(ECO2_FINAL)/pvpu_part.def
	$(call part_scan,$(CHECKS)/eco2_scan,$(ECO2_FINAL)/pvpu_part.v)
	$(call cell_stats,pvpu_part=$(ECO2_FINAL)/pvpu_part.def)
.PHONY: eco2-checks
