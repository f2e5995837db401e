# release 1.1: symmetric saturation as a metal-only ECO on the released partition of release 1.0. The
# change takes spare gates that the partition already holds and routes only the nets that it creates
# or touches. It reads the released partition in $(ECO2_FINAL), which make eco2 builds.
ECO3 := $(BUILD)/eco3
ECO3_SRC := $(ECO3)/src
ECO3_FINAL := $(ECO3)/final
ECO3_PATCHES := eco/round_half_even.patch eco/symmetric_saturation.patch
ECO3_RTL := $(addprefix $(ECO3_SRC)/,$(PART_RTL))
ECO3_ENV = DESIGN_NAME=pvpu_part RESULTS_DIR=$(@D) REPORTS_DIR=$(@D) THREADS=4 NUM_CORES=4
ECO3_PNR_RUN = $(PNR) -no_init -no_splash -threads 4 -exit

eco3-src: $(ECO3_SRC)/patched
eco3-cases: $(ECO3_SRC)/cases.txt
eco3-synth: $(ECO3)/synth/pvpu_part.v
.PHONY: eco3-src eco3-cases eco3-synth

# the frozen sources, copied, with the rounding patch and then the saturation patch applied in turn
$(ECO3_SRC)/inputs.sha256: $(ECO_SOURCES) $(ECO3_PATCHES)
$(ECO3_SRC)/patched: $(ECO3_SRC)/inputs.sha256
	@rm -rf $(ECO3_SRC)/rtl $(ECO3_SRC)/model $(ECO3_SRC)/tb $(ECO3_SRC)/tests $(ECO3_SRC)/cases.txt
	@mkdir -p $(ECO3_SRC)/tests/cases
	@cp -r --parents $(ECO_SOURCES) $(ECO3_SRC)/
	@: > $(ECO3_SRC)/patch.log
	@for patch in $(ECO3_PATCHES); do \
	  (cd $(ECO3_SRC) && patch -p1 -F0 -N --no-backup-if-mismatch < $(CURDIR)/$$patch >> patch.log 2>&1) \
	    || { cat $(ECO3_SRC)/patch.log; exit 1; }; \
	done
	@if grep -q "offset\|fuzz\|FAILED\|reject" $(ECO3_SRC)/patch.log; then \
	  cat $(ECO3_SRC)/patch.log; echo "the patches do not apply cleanly"; exit 1; fi
	@cat $(ECO3_SRC)/patch.log
	@cd $(ECO3_SRC) && sha256sum $(ECO_SOURCES) > $(CURDIR)/$@

# test cases and the model's self-test of the patched copy
$(ECO3_SRC)/cases.txt: $(ECO3_SRC)/patched
	@python3 $(ECO3_SRC)/model/pvpu_model.py --self-test $(call logged,$(ECO3_SRC)/self_test.log)
	@tail -1 $(ECO3_SRC)/self_test.log
	@python3 $(ECO3_SRC)/model/gen_cases.py --out $(ECO3_SRC)/tests/cases > $@.new || { rm -f $@.new; exit 1; }
	@mv $@.new $@
	@tail -1 $@

# synthesis of the patched partition, with the partition's own script and settings
$(ECO3)/synth/inputs.sha256: $(ECO3_SRC)/patched $(PART_SDC) tools/synth.tcl
$(ECO3)/synth/inputs.sha256: private STAGE_SETTINGS += $(PART_KEEP_MODULES)
$(ECO3)/synth/pvpu_part.v: $(ECO3)/synth/inputs.sha256
	$(call started,pvpu_part saturation ECO synthesis)
	@rm -rf $(@D)/stages
	@$(ECO3_ENV) VERILOG_FILES="$(ECO3_RTL)" SDC_FILE=flow/sdc/pvpu_part.sdc \
	  SYNTH_KEEP_MODULES="$(PART_KEEP_MODULES)" DONT_USE_CELLS="$(DONT_USE_CELLS) SDF*" \
	  $(SYNTH_RUN) $(call logged,$(@D)/synth.log)
	@grep -h "^cells\|^area" $(@D)/synth_results.txt

$(ECO3)/%.sha256: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(STAGE_SETTINGS)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
.PRECIOUS: $(ECO3)/%.sha256

