# the rounding ECO of the partition. The frozen partition in $(PART) is read, never rebuilt: its files are
# named in the recipes and hashed into the stamps, and are no prerequisites here.
ECO := $(BUILD)/eco
ECO_SRC := $(ECO)/src
ECO_PATCH := eco/round_half_even.patch
ECO_FROZEN := $(PART)/final
ECO_RTL := $(addprefix $(ECO_SRC)/,$(PART_RTL))
ECO_ENV = DESIGN_NAME=pvpu_part RESULTS_DIR=$(@D) REPORTS_DIR=$(@D) THREADS=4 NUM_CORES=4
ECO_PNR_RUN = $(PNR) -no_init -no_splash -threads 4 -exit

eco-src: $(ECO_SRC)/patched
eco-cases: $(ECO_SRC)/cases.txt
eco-synth: $(ECO)/synth/pvpu_part.v
eco-route: $(ECO)/route/pvpu_part.odb
eco-final: $(ECO)/final/pvpu_part.gds $(ECO)/final/pvpu_part.lef \
  $(foreach corner,$(PART_CORNERS),$(ECO)/final/pvpu_part_$(corner).lib) $(ECO)/final/lef_check.txt \
  $(addprefix $(ECO)/final/timing_,$(addsuffix .txt,$(PART_MODES)))
eco-equiv: $(ECO)/equiv/pass
eco: eco-cases eco-final eco-equiv
.PHONY: eco eco-src eco-cases eco-synth eco-route eco-final eco-equiv eco-lef-negative eco-bench-negative

# the frozen sources, copied and patched
ECO_SOURCES := $(sort $(wildcard rtl/*.sv rtl/macros/*.sv model/*.py tb/*.sv tb/models/*.v))
$(ECO_SRC)/inputs.sha256: $(ECO_SOURCES) $(ECO_PATCH)
$(ECO_SRC)/patched: $(ECO_SRC)/inputs.sha256
	@rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/model $(ECO_SRC)/tb $(ECO_SRC)/tests $(ECO_SRC)/cases.txt
	@mkdir -p $(ECO_SRC)/tests/cases
	@cp -r --parents $(ECO_SOURCES) $(ECO_SRC)/
	@cd $(ECO_SRC) && patch -p1 -F0 -N --no-backup-if-mismatch < $(CURDIR)/$(ECO_PATCH) > patch.log 2>&1 \
	  || { cat patch.log; exit 1; }
	@if grep -q "offset\|fuzz\|FAILED\|reject" $(ECO_SRC)/patch.log; then \
	  cat $(ECO_SRC)/patch.log; echo "the patch does not apply cleanly"; exit 1; fi
	@cat $(ECO_SRC)/patch.log
	@cd $(ECO_SRC) && sha256sum $(ECO_SOURCES) > $(CURDIR)/$@

# test cases and the model's self-test of the patched copy
$(ECO_SRC)/cases.txt: $(ECO_SRC)/patched
	@python3 $(ECO_SRC)/model/pvpu_model.py --self-test $(call logged,$(ECO_SRC)/self_test.log)
	@tail -1 $(ECO_SRC)/self_test.log
	@python3 $(ECO_SRC)/model/gen_cases.py --out $(ECO_SRC)/tests/cases > $@.new || { rm -f $@.new; exit 1; }
	@mv $@.new $@
	@tail -1 $@

# synthesis of the patched partition, with the partition's own script and settings
$(ECO)/synth/inputs.sha256: $(ECO_SRC)/patched $(PART_SDC) tools/synth.tcl
$(ECO)/synth/inputs.sha256: private STAGE_SETTINGS += $(PART_KEEP_MODULES)
$(ECO)/synth/pvpu_part.v: $(ECO)/synth/inputs.sha256
	$(call started,pvpu_part ECO synthesis)
	@rm -rf $(@D)/stages
	@$(ECO_ENV) VERILOG_FILES="$(ECO_RTL)" SDC_FILE=flow/sdc/pvpu_part.sdc \
	  SYNTH_KEEP_MODULES="$(PART_KEEP_MODULES)" DONT_USE_CELLS="$(DONT_USE_CELLS) SDF*" \
	  $(SYNTH_RUN) $(call logged,$(@D)/synth.log)
	@grep -h "^cells\|^area" $(@D)/synth_results.txt

# both netlists flat, under the names of the partition's database
$(ECO)/patch/inputs.sha256: $(ECO)/synth/pvpu_part.v flow/eco/flatten.tcl flow/eco/cones.py
$(ECO)/patch/inputs.sha256: private STAGE_SETTINGS += $(shell sha256sum $(ECO_FROZEN)/pvpu_part.v $(ECO_FROZEN)/pvpu_part.def)
$(ECO)/patch/eco_flat.v: $(ECO)/patch/inputs.sha256
	@$(ECO_ENV) NETLIST=$(ECO)/synth/pvpu_part.v FLAT_NETLIST=$@ \
	  $(ECO_PNR_RUN) flow/eco/flatten.tcl $(call logged,$(@D)/flatten.log)

# the changed registers' cones, as new cells on the frozen nets that already carry their inputs
$(ECO)/patch/patch.txt: $(ECO)/patch/eco_flat.v
	$(call started,pvpu_part ECO cones)
	@python3 flow/eco/cones.py --frozen $(ECO_FROZEN)/pvpu_part.v --frozen-def $(ECO_FROZEN)/pvpu_part.def --eco $< \
	  --lib $(LIB_FILES) $(ADDITIONAL_LIBS) --inserted scan_out --out $@ $(call logged,$(@D)/cones.log)
	@grep -h "^cones\|^registers\|^cells" $(@D)/cones.log

# the patch on the frozen routed database: new cells placed around locked ones, changed nets routed anew
ECO_ROUTE_SCRIPTS := flow/part/settings.tcl flow/part/route_settings.tcl flow/eco/route.tcl flow/common/read_sdc.tcl
$(ECO)/route/inputs.sha256: $(ECO)/patch/patch.txt $(ECO_ROUTE_SCRIPTS) $(PART_SDC)
$(ECO)/route/inputs.sha256: private STAGE_SETTINGS += $(FAST_LIB_FILES) $(shell sha256sum $(ECO_FROZEN)/pvpu_part.odb)
$(ECO)/route/pvpu_part.odb: $(ECO)/route/inputs.sha256
	$(call started,pvpu_part ECO placement and routing)
	@$(ECO_ENV) FROZEN_DB=$(ECO_FROZEN)/pvpu_part.odb PATCH_FILE=$(ECO)/patch/patch.txt \
	  SDC_FILE=flow/sdc/pvpu_part.sdc SLOW_LIB_FILES="$(SLOW_LIB_FILES)" FAST_LIB_FILES="$(FAST_LIB_FILES)" \
	  $(ECO_PNR_RUN) flow/eco/route.tcl $(call logged,$(@D)/route.log)
	@grep -h "^patch\|^sweep\|^fill\|^nets rerouted\|^worst slack\|^tns\|^router markers\|^cells against" $(@D)/route.log

# fill, the final database, netlist and parasitics, as the partition's own finish makes them
ECO_FINAL := $(ECO)/final
$(ECO_FINAL)/%.sha256: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(STAGE_SETTINGS)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
.PRECIOUS: $(ECO_FINAL)/%.sha256

$(ECO_FINAL)/finish.sha256: $(ECO)/vtswap/pvpu_part.odb flow/part/route_settings.tcl flow/eco/finish.tcl
$(addprefix $(ECO_FINAL)/pvpu_part.,odb def v spef) &: $(ECO_FINAL)/finish.sha256
	$(call started,pvpu_part ECO finish)
	@$(ECO_ENV) ROUTED_DB=$(ECO)/vtswap/pvpu_part.odb \
	  $(ECO_PNR_RUN) flow/eco/finish.tcl $(call logged,$(@D)/finish.log)

ECO_TIMING_STAMPS := $(foreach mode,$(PART_MODES),$(ECO_FINAL)/timing_$(mode).sha256)
$(ECO_TIMING_STAMPS): $(ECO_FINAL)/pvpu_part.odb $(ECO_FINAL)/pvpu_part.spef flow/part/report.tcl \
  flow/common/read_sdc.tcl $(PART_SDC)
$(ECO_TIMING_STAMPS): private STAGE_SETTINGS += $(FAST_LIB_FILES)
$(ECO_FINAL)/timing_%.txt: $(ECO_FINAL)/timing_%.sha256
	$(call started,pvpu_part ECO timing $*)
	@$(ECO_ENV) MODE=$* FINAL_DB=$(ECO_FINAL)/pvpu_part.odb SPEF_FILE=$(ECO_FINAL)/pvpu_part.spef \
	  SDC_FILE=flow/sdc/pvpu_part_$*.sdc SLOW_LIB_FILES="$(SLOW_LIB_FILES)" FAST_LIB_FILES="$(FAST_LIB_FILES)" \
	  $(ECO_PNR_RUN) flow/part/report.tcl $(call logged,$(@D)/timing_$*.log)
	@grep -h "^$* \|^tns" $(@D)/timing_$*.log | tee $@

$(ECO_FINAL)/gds.sha256: $(ECO_FINAL)/pvpu_part.def scripts/merge_gds.py
$(ECO_FINAL)/gds.sha256: private STAGE_SETTINGS += $(CELL_GDS)
$(ECO_FINAL)/pvpu_part.gds: $(ECO_FINAL)/gds.sha256
	$(call started,pvpu_part ECO GDS)
	@$(PYTHON_EXE) scripts/merge_gds.py --top pvpu_part --def $(ECO_FINAL)/pvpu_part.def \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) \
	  --gds $(CELL_GDS) --black-box fakeregfile_128x64 -o $@ $(call logged,$(@D)/gds.log)
	@cat $(@D)/gds.log

# views for the top, each corner in a session of its own, with the partition's own scripts
$(ECO_FINAL)/views.sha256: $(ECO_FINAL)/pvpu_part.odb $(ECO_FINAL)/pvpu_part.spef $(VIEW_SCRIPTS)
$(ECO_FINAL)/views.sha256: private STAGE_SETTINGS += $(FAST_LIB_FILES) $(TYPICAL_LIB_FILES)
$(ECO_FINAL)/pvpu_part.lef: $(ECO_FINAL)/views.sha256
	$(call started,pvpu_part ECO LEF)
	@$(ECO_ENV) DB=$(ECO_FINAL)/pvpu_part.odb $(ECO_PNR_RUN) flow/part/abstract.tcl $(call logged,$(@D)/abstract.log)
$(ECO_FINAL)/pvpu_part_%.lib: $(ECO_FINAL)/views.sha256
	$(call started,pvpu_part ECO timing view $*)
	@$(ECO_ENV) DB=$(ECO_FINAL)/pvpu_part.odb SPEF_FILE=$(ECO_FINAL)/pvpu_part.spef CORNER=$* LIB_FILES="$(LIBS_$*)" \
	  SDC_FILE=flow/sdc/pvpu_part_views.sdc \
	  $(ECO_PNR_RUN) flow/part/timing_model.tcl $(call logged,$(@D)/view_$*.log)

# the abstract keeps the frozen outline and pins, and the check is seen to fail on a moved pin
ECO_LEF_CHECK = python3 flow/eco/check_lef.py --frozen $(ECO_FROZEN)/pvpu_part.lef
$(ECO_FINAL)/lef_check.txt: $(ECO_FINAL)/pvpu_part.lef flow/eco/check_lef.py
	@$(ECO_LEF_CHECK) --new $< > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

eco-lef-negative: $(ECO_FINAL)/pvpu_part.lef
	@mkdir -p $(ECO)/negative
	@sed '0,/^\(\s*RECT\s\+\)\([0-9.]\+\)/s//\1999.0/' $< > $(ECO)/negative/pvpu_part.lef
	@! $(ECO_LEF_CHECK) --new $(ECO)/negative/pvpu_part.lef > $(ECO)/negative/lef_check.txt \
	  || { cat $(ECO)/negative/lef_check.txt; echo "eco-lef-negative: FAIL the check passed a moved pin"; exit 1; }
	@grep -q "^MISS  pin .* lost" $(ECO)/negative/lef_check.txt \
	  || { cat $(ECO)/negative/lef_check.txt; echo "eco-lef-negative: FAIL no lost pin shape"; exit 1; }
	@cat $(ECO)/negative/lef_check.txt
	@echo "eco-lef-negative: PASS, the check failed as it should"

# the ECO's final netlist against the patched RTL, scan held off and its outputs left out
$(ECO)/equiv/inputs.sha256: $(ECO_FINAL)/pvpu_part.v $(ECO_SRC)/patched tools/equiv.sh scripts/remove_ports.py
$(ECO)/equiv/pass: $(ECO)/equiv/inputs.sha256
	$(call started,pvpu_part ECO equivalence)
	@rm -f $@
	@THREADS=4 LIB_FILES="$(LIB_FILES)" EQUIV_REMOVE_PORTS="scan_out" EQUIV_CONSTANTS="scan_en: 0" \
	  $(EQUIV_RUN) $(@D) pvpu_part $(ECO_FINAL)/pvpu_part.v $(ECO)/synth/stages $(ECO_RTL) \
	  $(call logged,$(@D)/equiv.out)
	@tail -1 $(@D)/equiv.out | tee $@

# the bench sees the old rounding: the patched cluster with the frozen scaler fails the exact halves
# of the mixed-scale case, which the patched scaler passes.
ECO_BENCH_RTL = $(filter-out %/pvpu_pkg.sv,$(sort $(wildcard $(ECO_SRC)/rtl/pvpu_*.sv)))
eco_bench = $(SIM_RUN) --threads 1 --top pvpu_tb $(ECO_SRC)/rtl/pvpu_pkg.sv $(1) \
  $(sort $(wildcard $(ECO_SRC)/rtl/macros/*.sv $(ECO_SRC)/tb/models/*.v)) $(ECO_SRC)/tb/pvpu_tb.sv \
  +test=mixed_scale +cases=$(ECO_SRC)/tests/cases +period_ns=0.8138
eco-bench-negative: $(ECO_SRC)/cases.txt
	@mkdir -p $(ECO)/negative
	@$(call eco_bench,$(ECO_BENCH_RTL)) > $(ECO)/negative/bench_patched.log 2>&1 || true
	@grep -q "^BENCH PASS" $(ECO)/negative/bench_patched.log \
	  || { tail -20 $(ECO)/negative/bench_patched.log; echo "eco-bench-negative: FAIL the patched scaler fails"; exit 1; }
	@$(call eco_bench,$(filter-out %/pvpu_scaler.sv,$(ECO_BENCH_RTL)) rtl/pvpu_scaler.sv) \
	  > $(ECO)/negative/bench_frozen.log 2>&1 || true
	@grep -q "BENCH FAIL" $(ECO)/negative/bench_frozen.log \
	  || { tail -20 $(ECO)/negative/bench_frozen.log; echo "eco-bench-negative: FAIL the old rounding passes"; exit 1; }
	@grep -m3 "BENCH FAIL\|mismatch\|expected" $(ECO)/negative/bench_frozen.log
	@echo "eco-bench-negative: PASS, the bench fails the old rounding and passes the new"

# a second round on the extracted wires, for the new cells' timing
ECO_REPAIR_SCRIPTS := flow/part/settings.tcl flow/part/route_settings.tcl flow/eco/repair.tcl flow/common/read_sdc.tcl
$(ECO)/repair/inputs.sha256: $(ECO)/route/pvpu_part.odb $(ECO_REPAIR_SCRIPTS) $(PART_SDC)
$(ECO)/repair/inputs.sha256: private STAGE_SETTINGS += $(FAST_LIB_FILES) $(shell sha256sum $(ECO_FROZEN)/pvpu_part.def)
$(ECO)/repair/pvpu_part.odb: $(ECO)/repair/inputs.sha256
	$(call started,pvpu_part ECO repair)
	@$(ECO_ENV) ROUTED_DB=$(ECO)/route/pvpu_part.odb FROZEN_DEF=$(ECO_FROZEN)/pvpu_part.def \
	  SDC_FILE=flow/sdc/pvpu_part.sdc SLOW_LIB_FILES="$(SLOW_LIB_FILES)" FAST_LIB_FILES="$(FAST_LIB_FILES)" \
	  $(ECO_PNR_RUN) flow/eco/repair.tcl $(call logged,$(@D)/repair.log)
	@grep -h "^fill\|^worst slack\|^tns\|^router\|^cells against" $(@D)/repair.log

# the router's further calls on the repaired database, until no marker stays
$(ECO)/droute/inputs.sha256: $(ECO)/repair/pvpu_part.odb flow/part/settings.tcl flow/eco/droute.tcl
$(ECO)/droute/pvpu_part.odb: $(ECO)/droute/inputs.sha256
	$(call started,pvpu_part ECO detailed route)
	@$(ECO_ENV) REPAIRED_DB=$(ECO)/repair/pvpu_part.odb $(ECO_PNR_RUN) flow/eco/droute.tcl $(call logged,$(@D)/droute.log)
	@grep -h "^router" $(@D)/droute.log

# the cells on the paths that still miss setup take their SLVT flavour, which has the same footprint,
# so no cell moves and no wire changes. This and every later stage read the SLVT views too
eco_libs = $(call corner_libs,$(1)) \
  $(foreach lib,$(call corner_libs,$(1)),$(if $(findstring _RVT_,$(lib)),$(subst _RVT_,_SLVT_,$(lib))))
ECO_SLVT_LEF := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
$(ECO)/vtswap/% $(ECO_FINAL)/% $(ECO)/equiv/%: private LIB_FILES := $(strip $(call eco_libs,SS))
$(ECO)/vtswap/% $(ECO_FINAL)/% $(ECO)/equiv/%: private SLOW_LIB_FILES := $(strip $(call eco_libs,SS))
$(ECO)/vtswap/% $(ECO_FINAL)/% $(ECO)/equiv/%: private FAST_LIB_FILES := $(strip $(call eco_libs,FF))
$(ECO_FINAL)/%: private TYPICAL_LIB_FILES := $(strip $(call eco_libs,TT))
$(ECO_FINAL)/%: private LIBS_ss := $(strip $(call eco_libs,SS))
$(ECO_FINAL)/%: private LIBS_ff := $(strip $(call eco_libs,FF))
$(ECO_FINAL)/%: private LIBS_tt := $(strip $(call eco_libs,TT))
$(ECO_FINAL)/%: private CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
$(ECO_FINAL)/%: private SC_LEF := $(SC_LEF) $(ECO_SLVT_LEF)

$(ECO)/vtswap/inputs.sha256: $(ECO)/droute/pvpu_part.odb flow/eco/vt_swap.tcl flow/common/read_sdc.tcl $(PART_SDC)
$(ECO)/vtswap/inputs.sha256: private STAGE_SETTINGS += $(FAST_LIB_FILES)
$(ECO)/vtswap/pvpu_part.odb: $(ECO)/vtswap/inputs.sha256
	$(call started,pvpu_part ECO SLVT swap)
	@$(ECO_ENV) ROUTED_DB=$(ECO)/droute/pvpu_part.odb SLVT_LEF=$(ECO_SLVT_LEF) \
	  SLOW_LIB_FILES="$(SLOW_LIB_FILES)" FAST_LIB_FILES="$(FAST_LIB_FILES)" \
	  $(ECO_PNR_RUN) flow/eco/vt_swap.tcl $(call logged,$(@D)/vt_swap.log)
	@grep -h "^before\|^round\|^vt_swap" $(@D)/vt_swap.log
