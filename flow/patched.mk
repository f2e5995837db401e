# the patched design
# The rectangle carries the change of eco/ (ERROR.COEF_ACTIVE and ID 0x5056_0002), which make applies
# to a copy of the sources, so rtl/ and model/ stay the L's.
ECO := $(BUILD)/eco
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
