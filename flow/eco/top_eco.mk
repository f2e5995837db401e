# metal-only ECO of the tops
ECO := $(BUILD)/eco

# the patched sources live in a copy, and rtl/ keeps release 2.0
ECO_SRC := $(ECO)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SOURCES := $(sort $(wildcard rtl/*.sv rtl/macros/*.sv model/*.py tb/*.sv tb/models/*.v))
ECO_RTL = $(ECO_SRC)/rtl/pvpu_pkg.sv $(filter-out $(ECO_SRC)/rtl/pvpu_pkg.sv,$(sort $(wildcard $(ECO_SRC)/rtl/pvpu_*.sv)))
ECO_MODELS = $(sort $(wildcard $(ECO_SRC)/rtl/macros/*.sv)) $(sort $(wildcard $(ECO_SRC)/tb/models/*.v))

eco-src: $(ECO_SRC)/patched
eco-cases: $(ECO_SRC)/cases.txt
.PHONY: eco-src eco-cases

# copy, then each patch in name order
$(ECO_SRC)/inputs.sha256: $(ECO_SOURCES) $(ECO_PATCHES)
$(ECO_SRC)/patched: $(ECO_SRC)/inputs.sha256
	@rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/model $(ECO_SRC)/tb $(ECO_SRC)/tests $(ECO_SRC)/cases.txt
	@mkdir -p $(ECO_SRC)/tests/cases
	@cp -r --parents $(ECO_SOURCES) $(ECO_SRC)/
	@: > $(ECO_SRC)/patch.log
	@for patch in $(ECO_PATCHES); do \
	  (cd $(ECO_SRC) && patch -p1 -F0 -N --no-backup-if-mismatch < $(CURDIR)/$$patch >> patch.log 2>&1) \
	    || { cat $(ECO_SRC)/patch.log; exit 1; }; \
	done
	@if grep -q "offset\|fuzz\|FAILED\|reject" $(ECO_SRC)/patch.log; then \
	  cat $(ECO_SRC)/patch.log; echo "the patches do not apply cleanly"; exit 1; fi
	@cat $(ECO_SRC)/patch.log
	@cd $(ECO_SRC) && sha256sum $(ECO_SOURCES) > $(abspath $@)

# the patched model's self-test and cases
$(ECO_SRC)/cases.txt: $(ECO_SRC)/patched
	@python3 $(ECO_SRC)/model/pvpu_model.py --self-test $(call logged,$(ECO_SRC)/self_test.log)
	@tail -1 $(ECO_SRC)/self_test.log
	@python3 $(ECO_SRC)/model/gen_cases.py --out $(ECO_SRC)/tests/cases > $@.new || { rm -f $@.new; exit 1; }
	@mv $@.new $@
	@tail -1 $@

$(ECO)/%.sha256: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(STAGE_SETTINGS)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
.PRECIOUS: $(ECO)/%.sha256

# the patched top, with the top's own script and settings
ECO_SYNTH := $(ECO)/synth
eco-synth: $(ECO_SYNTH)/pvpu_top.v
.PHONY: eco-synth

$(ECO_SYNTH)/inputs.sha256: $(ECO_SRC)/patched $(TOP_SDC) tools/synth.tcl
$(ECO_SYNTH)/pvpu_top.v: $(ECO_SYNTH)/inputs.sha256
	$(call started,pvpu_top ECO synthesis)
	@rm -rf $(@D)/stages
	@$(TOP_ENV) VERILOG_FILES="$(ECO_RTL)" SYNTH_BLACKBOXES=pvpu_part LIB_FILES="$(SYNTH_LIB_FILES)" \
	  ADDITIONAL_LIBS="$(LIB_DIR)/fakeram7_256x32.lib" DONT_USE_CELLS="$(DONT_USE_CELLS) SDF*" \
	  $(SYNTH_RUN) $(call logged,$(@D)/synth.log)
	@tail -3 $(@D)/synth.log

# the registers whose next state the patch changes, from the two synthesized netlists
ECO_THREADS := 4
$(ECO)/difference/inputs.sha256: $(TOP_SYNTH)/pvpu_top.v $(ECO_SYNTH)/pvpu_top.v tools/eco_difference.sh
$(ECO)/difference/difference.txt: $(ECO)/difference/inputs.sha256
	$(call started,ECO difference)
	@LIB_FILES="$(SYNTH_LIB_FILES) $(LIB_DIR)/fakeram7_256x32.lib" THREADS=$(ECO_THREADS) \
	  tools/eco_difference.sh $(@D) pvpu_top $(TOP_SYNTH)/pvpu_top.v $(ECO_SYNTH)/pvpu_top.v \
	  $(PART)/final/pvpu_part_ss.lib $(call logged,$(@D)/difference.run.log)
	@cat $@

# The released top is read, never rebuilt: its final DEF must equal its release's, and it is no
# prerequisite here. Each outline has its own ECO folder.
ECO_TOP := $(BUILD)/pvpu_top$(TS)_eco
ECO_RELEASED := $(TOP)/final
ECO_RELEASE := $(if $(filter rect,$(OUTLINE)),4.0,2.0)
ECO_LAYERS := M2-M5
ECO_PNR_RUN = $(PNR) -no_init -no_splash -threads $(ECO_THREADS) -exit
ECO_GUARD = awk '$$2 == "$(ECO_RELEASED)/pvpu_top.def"' doc/abstract/release_$(ECO_RELEASE)_defs.sha256 \
  | grep -q . && awk '$$2 == "$(ECO_RELEASED)/pvpu_top.def"' doc/abstract/release_$(ECO_RELEASE)_defs.sha256 \
  | sha256sum --quiet -c - || { echo "eco: $(ECO_RELEASED)/pvpu_top.def is not release $(ECO_RELEASE)'s"; exit 1; }

eco-plan: $(ECO_TOP)/plan/patch.txt
eco-route: $(ECO_TOP)/route/pvpu_top.odb
eco-final: $(ECO_TOP)/final/pvpu_top.gds $(ECO_TOP)/final/count.txt
.PHONY: eco-plan eco-route eco-final

# spares for each changed register, found in the released netlist by the functions of its nets
$(ECO_TOP)/plan/inputs.sha256: $(ECO)/difference/difference.txt $(ECO_SYNTH)/pvpu_top.v flow/eco/plan.py flow/eco/logic.py \
  flow/eco/slack.tcl $(TOP_SDC)
$(ECO_TOP)/plan/inputs.sha256: private STAGE_SETTINGS = $(SLOW_LIB_FILES) $(shell sha256sum $(ECO_RELEASED)/pvpu_top.def)
ECO_PLAN = python3 flow/eco/plan.py --difference $(ECO)/difference/difference.txt --patched $(ECO_SYNTH)/pvpu_top.v \
  --released $(ECO_RELEASED)/pvpu_top.v --def $(ECO_RELEASED)/pvpu_top.def --liberty $(SLOW_LIB_FILES)
$(ECO_TOP)/plan/patch.txt: $(ECO_TOP)/plan/inputs.sha256
	$(call started,pvpu_top$(TS) ECO plan)
	@$(ECO_GUARD)
	@LIB_FILES="$(SLOW_LIB_FILES)" ADDITIONAL_LIBS="$(LIB_DIR)/fakeram7_256x32.lib $(PART_FINAL)/pvpu_part_ss.lib" \
	  FINAL_ODB=$(ECO_RELEASED)/pvpu_top.odb SPEF_FILE=$(ECO_RELEASED)/pvpu_top.spef SDC_FILE=flow/sdc/pvpu_top_func$(GS).sdc \
	  SLACK_FILE=$(@D)/slack.txt $(ECO_PNR_RUN) flow/eco/slack.tcl $(call logged,$(@D)/slack.log)
	@$(ECO_PLAN) --slack $(@D)/slack.txt --out $@ $(call logged,$(@D)/plan.log)
	@grep "^plan:" $(@D)/plan.log

# the plan's own comparison with the patched RTL is seen to fail on a patch with two pins swapped
eco-plan-negative: $(ECO_TOP)/plan/patch.txt
	python3 tests/negative.py swapped-spare-pins --source $< --out $(ECO_CHECKS)/negative/plan \
	  -- $(ECO_PLAN) --check $<

# the patch on the released database
ECO_ENV = RESULTS_DIR=$(@D) REPORTS_DIR=$(@D) ADDITIONAL_LEFS="$(TOP_MACRO_LEFS)"
$(ECO_TOP)/connect/inputs.sha256: $(ECO_TOP)/plan/patch.txt flow/eco/connect.tcl
$(ECO_TOP)/connect/inputs.sha256: private STAGE_SETTINGS = $(shell sha256sum $(ECO_RELEASED)/pvpu_top.odb)
$(addprefix $(ECO_TOP)/connect/,pvpu_top.def touched_nets.txt rewired_nets.txt spares.txt) &: $(ECO_TOP)/connect/inputs.sha256
	$(call started,pvpu_top$(TS) ECO connections)
	@$(ECO_ENV) RELEASED_DB=$(ECO_RELEASED)/pvpu_top.odb PATCH_FILE=$(ECO_TOP)/plan/patch.txt \
	  $(ECO_PNR_RUN) flow/eco/connect.tcl $(call logged,$(@D)/connect.log)
	@grep -h "^connect:" $(@D)/connect.log

# the changed nets routed among the held wires of all others, then spliced into the patched DEF
$(ECO_TOP)/route/inputs.sha256: $(ECO_TOP)/connect/pvpu_top.def flow/eco/route.tcl flow/eco/splice.py
$(ECO_TOP)/route/inputs.sha256: private STAGE_SETTINGS = $(TOP_MACRO_LEFS) $(ECO_LAYERS)
$(ECO_TOP)/route/routed_nets.def $(ECO_TOP)/route/routed_nets.txt &: $(ECO_TOP)/route/inputs.sha256
	$(call started,pvpu_top$(TS) ECO routing)
	@$(ECO_ENV) ECO_LAYERS=$(ECO_LAYERS) PATCHED_DEF=$(ECO_TOP)/connect/pvpu_top.def \
	  TOUCHED_NETS=$(ECO_TOP)/connect/touched_nets.txt REWIRED_NETS=$(ECO_TOP)/connect/rewired_nets.txt \
	  $(ECO_PNR_RUN) flow/eco/route.tcl $(call logged,$(@D)/route.log)
	@grep -h "^route:\|^router markers" $(@D)/route.log
	@grep "^router markers" $(@D)/route.log | tail -1 | grep -q "^router markers 0$$" \
	  || { rm -f $(@D)/routed_nets.def; echo "eco routing: markers left"; exit 1; }
$(ECO_TOP)/route/pvpu_top.def: $(ECO_TOP)/route/routed_nets.def
	@python3 flow/eco/splice.py --patched $(ECO_TOP)/connect/pvpu_top.def --routed $< \
	  --nets $(ECO_TOP)/route/routed_nets.txt --out $@
$(ECO_TOP)/route/pvpu_top.odb: $(ECO_TOP)/route/pvpu_top.def flow/eco/load.tcl
	@$(ECO_ENV) ROUTED_DEF=$< $(ECO_PNR_RUN) flow/eco/load.tcl $(call logged,$(@D)/load.log)

# the final database, netlist and parasitics, with the released fill
$(addprefix $(ECO_TOP)/final/pvpu_top.,odb def v spef) &: $(ECO_TOP)/route/pvpu_top.odb flow/eco/finish.tcl
	$(call started,pvpu_top$(TS) ECO finish)
	@mkdir -p $(@D)
	@$(ECO_ENV) ROUTED_DB=$(ECO_TOP)/route/pvpu_top.odb PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(ECO_PNR_RUN) flow/eco/finish.tcl $(call logged,$(@D)/finish.log)

$(ECO_TOP)/final/pvpu_top.gds: $(ECO_TOP)/final/pvpu_top.spef $(PART_FINAL)/pvpu_part.gds flow/top/merge_gds.py
	$(call started,pvpu_top$(TS) ECO layout merge)
	@KLAYOUT_TECH=$(PLATFORM_DIR)/KLayout/asap7.lyt DEF_FILE=$(ECO_TOP)/final/pvpu_top.def \
	  ADDITIONAL_LEFS="$(TOP_MACRO_LEFS)" BLACK_BOXES=fakeram7_256x32 GDS_OUT=$@ \
	  GDS_FILES="$(foreach vt,$(filter-out L,$(VT_LEF)) L,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(PART_FINAL)/pvpu_part.gds" \
	  $(PYTHON_EXE) flow/top/merge_gds.py $(call logged,$(@D)/merge_gds.log)
	@grep "^merge:" $(@D)/merge_gds.log

# cells, spares, wires and layers against the released layout
$(ECO_TOP)/final/count.txt: $(ECO_TOP)/final/pvpu_top.def flow/eco/count.py
	@python3 flow/eco/count.py --released $(ECO_RELEASED)/pvpu_top.def --final $< \
	  --touched $(ECO_TOP)/connect/touched_nets.txt --spares $(ECO_TOP)/connect/spares.txt > $@.new \
	  || { cat $@.new; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@grep -v "^net \|^spare " $@

# the project's own checks of an ECO top, on its final netlist and on the patched RTL
ECO_CHECKS := $(ECO_TOP)/checks
ECO_NETLIST_COPY := $(ECO_CHECKS)/netlist/pvpu_top.v
ECO_GATES = $(ECO_NETLIST_COPY) $(ECO_CHECKS)/netlist/pvpu_part.v $(KIT_MODELS) \
  $(sort $(wildcard $(ECO_SRC)/rtl/macros/*.sv)) $(ECO_SRC)/rtl/pvpu_pkg.sv
.PHONY: eco-plan-negative eco-checks eco-checks-negative eco-scan eco-fourstate eco-flat-timing eco-ir-split eco-stats

eco-checks: eco-scan eco-fourstate eco-flat-timing eco-stats eco-ir-split eco-slew
eco-checks-negative: eco-fourstate-negative eco-plan-negative

# The kit has models of its RVT cells only, and every flavour of a cell has the same function, so the
# netlists are simulated as copies with their LVT cells renamed.
$(ECO_NETLIST_COPY): $(ECO_TOP)/final/pvpu_top.v
	@mkdir -p $(@D)
	sed -E 's/(_ASAP7_75t_)(SL|L)\b/\1R/g' $< > $@
	sed -E 's/(_ASAP7_75t_)(SL|L)\b/\1R/g' $(PART_FINAL)/pvpu_part.v > $(@D)/pvpu_part.v

# scan shift through all nine chains and their 32 lockup latches, the spare flip-flop in its place
eco-scan: TOP_SCAN_PART_NETLIST := $(PART_FINAL)/pvpu_part.v
eco-scan: TOP_SCAN_OPTIONS := --timeout 1200
eco-scan: $(ECO_TOP)/final/pvpu_top.v
	$(call lockup_check,$(TOP_SCAN_CHAINS))
	$(call top_scan,$(ECO_TOP)/final/pvpu_top.v,$(ECO_CHECKS)/scan/run)

# four-state reset runs with the patched model's ID: the patched RTL, and the final netlist, where
# the flag's flip-flop has no reset pin and is cleared through its data pin
eco-fourstate: $(ECO_SRC)/patched $(ECO_NETLIST_COPY)
	$(call fourstate_top,$(ECO_CHECKS)/fourstate/rtl.log,$(ECO_SRC)/model,$(ECO_RTL) $(ECO_MODELS))
	$(call fourstate_top,$(ECO_CHECKS)/fourstate/netlist.log,$(ECO_SRC)/model,$(ECO_GATES))

eco-fourstate-negative: $(ECO_NETLIST_COPY)
	python3 tests/negative.py flag-without-reset --source $(ECO_NETLIST_COPY) --out $(ECO_CHECKS)/negative/fourstate \
	  -- $(call fourstate_top,$(ECO_CHECKS)/negative/fourstate/netlist.log,$(ECO_SRC)/model,$(ECO_GATES))

# flat timing of both levels, the partition in each mode, at SS and FF
ECO_FLAT := $(ECO_TOP)/flat
ECO_FLAT_INPUTS = PART_NETLIST=$(PART_FINAL)/pvpu_part.v TOP_NETLIST=$(ECO_TOP)/final/pvpu_top.v \
  PART_SPEF=$(FLAT)/pvpu_part.spef TOP_SPEF=$(ECO_TOP)/final/pvpu_top.spef \
  MACRO_LEFS="$(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(ADDITIONAL_LEFS)"

eco-flat-timing: $(foreach mode,$(TOP_MODES),$(foreach corner,ss ff,$(ECO_FLAT)/flat_$(mode)_$(corner).pass))
	@cat $(^:.pass=.txt)

$(ECO_FLAT)/flat_%.pass: $(FLAT)/pvpu_part.spef $(ECO_TOP)/final/pvpu_top.spef $(PART_FINAL)/pvpu_part.v $(TOP_SDC) \
  flow/top/flat_timing.tcl flow/top/clock_report.tcl flow/common/edge_slack.tcl
	$(call started,pvpu_top$(TS) ECO flat timing $*)
	@mkdir -p $(@D)
	@mode=$(word 1,$(subst _, ,$*)); corner=$(word 2,$(subst _, ,$*)); \
	  REPORTS_DIR=$(@D) MODE=$$mode CORNER=$$corner SDC_FILE=flow/sdc/pvpu_top_$${mode}$(GS).sdc \
	  LIB_FILES="$(call FLAT_LIBS,$(word 2,$(subst _, ,$*)))" $(ECO_FLAT_INPUTS) \
	  $(PNR_RUN) flow/top/flat_timing.tcl $(call logged,$(@D)/flat_$*.log)
	@grep -h "^result" $(@D)/flat_$*.txt > $@

# cells by threshold and utilization of both levels, and the drop of both against 3% per rail
eco-stats: $(ECO_TOP)/final/pvpu_top.def
	$(call cell_stats,pvpu_part=$(PART_FINAL)/pvpu_part.def pvpu_top=$(ECO_TOP)/final/pvpu_top.def, \
	  $(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(PART_ABSTRACT)/pvpu_part.lef)

eco-ir-split:
	$(call ir_split,$(PART_REPORT),$(BUILD)/signoff/pvpu_top$(TS)_eco/report.json)

# the final DEF differs from the released one only in the nets of the release's record
ECO_NETS := eco/release_$(if $(filter rect,$(OUTLINE)),4.1,2.1)_nets.txt
eco-nets: $(ECO_TOP)/final/count.txt
	@awk '$$1 == "net" { sub(/:$$/, "", $$2); print $$2 }' $< | sort > $(ECO_TOP)/final/nets.txt
	@diff $(ECO_NETS) $(ECO_TOP)/final/nets.txt || { echo "eco-nets: the changed nets differ from $(ECO_NETS)"; exit 1; }
	@grep -q "^nets: .* 0 other released nets moved" $< || { echo "eco-nets: the router moved other nets"; exit 1; }
	@echo "eco-nets: $$(wc -l < $(ECO_NETS)) nets changed, as $(ECO_NETS) lists"
.PHONY: eco-nets

# the changed area: spares taken in blue, changed registers in green, new nets in red and released nets
# with new pins in orange
runs/pvpu_top$(TS)_eco.png: $(ECO_TOP)/final/pvpu_top.gds flow/eco/picture.py
	$(PYTHON_EXE) flow/eco/picture.py --gds $< --def $(ECO_TOP)/final/pvpu_top.def \
	  --released-def $(ECO_RELEASED)/pvpu_top.def --spares $(ECO_TOP)/connect/spares.txt \
	  --difference $(ECO)/difference/difference.txt --out $(ECO_TOP)/final/eco_area.png
	convert $(ECO_TOP)/final/eco_area.png -colors 64 PNG8:$@

# slew of each changed net at SS, the scan chain's link from the spare flip-flop among them
eco-slew: $(ECO_TOP)/final/slew.txt
.PHONY: eco-slew
$(ECO_TOP)/final/slew.txt: $(ECO_TOP)/final/pvpu_top.spef flow/eco/nets.tcl
	@$(MAKE) --no-print-directory eco-nets
	@LIB_FILES="$(SLOW_LIB_FILES)" ADDITIONAL_LIBS="$(LIB_DIR)/fakeram7_256x32.lib $(PART_FINAL)/pvpu_part_ss.lib" \
	  FINAL_ODB=$(ECO_TOP)/final/pvpu_top.odb SPEF_FILE=$< SDC_FILE=flow/sdc/pvpu_top_func$(GS).sdc \
	  NETS_FILE=$(ECO_TOP)/final/nets.txt REPORT_FILE=$@ $(ECO_PNR_RUN) flow/eco/nets.tcl $(call logged,$(@D)/slew.log)
	@cat $@
