# power over the FIR window
LEVEL ?= part
POWER_ROOT ?= $(BUILD)/powerest$(TS)
# place, cts or final
POWER_STAGE ?= final
POWER_RUN ?= $(POWER_STAGE)
POWER_DEF ?= $(PART)/$(POWER_STAGE)/pvpu_part.def
POWER_SPEF ?= $(if $(filter final,$(POWER_STAGE)),$(PART)/final/pvpu_part.spef)
POWER_CLOCKS ?= $(if $(filter place,$(POWER_STAGE)),ideal,propagated)
POWER_SOURCE ?= .
POWER_CASES ?= $(POWER_SOURCE)/tests/cases
POWER_TEST ?= workload
POWER_PERIOD_NS ?= $(CLK_PERIOD_NS)
POWER_DIR := $(POWER_ROOT)/$(POWER_RUN)
.PHONY: power-estimate

power_level_part = $(POWER_DIR)/power.txt
power_level_top = $(POWER_DIR)/top/cluster.txt
power-estimate: $(power_level_$(LEVEL))
	@test -n "$(power_level_$(LEVEL))" || { echo "power: LEVEL is part or top"; exit 1; }

# The top's RTL around the netlist, with the kit's models in place of the bench's own. RTL registers
# start at 0 and the cells' at random, so that no net of u_part0 is unknown in the window.
POWER_KIT_MODELS = $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v)) \
  $(PLATFORM_DIR)/verilog/stdcell/empty.v
POWER_TOP_RTL = $(POWER_SOURCE)/rtl/pvpu_pkg.sv $(POWER_SOURCE)/rtl/pvpu_clock_gate.sv \
  $(filter-out $(addprefix $(POWER_SOURCE)/,$(PART_RTL)),$(sort $(wildcard $(POWER_SOURCE)/rtl/pvpu_*.sv)))
POWER_MACRO_MODELS = $(sort $(wildcard $(POWER_SOURCE)/rtl/macros/*.sv))
POWER_SOURCE_FILES = $(POWER_TOP_RTL) $(POWER_MACRO_MODELS) \
  $(POWER_SOURCE)/tb/pvpu_tb.sv $(POWER_CASES)/$(POWER_TEST).hex
POWER_BENCH_FILES = $(POWER_TOP_RTL) $(POWER_DIR)/sim/pvpu_part.v $(POWER_DIR)/sim/cells.v $(POWER_KIT_MODELS) \
  $(POWER_MACRO_MODELS) $(POWER_SOURCE)/tb/pvpu_tb.sv flow/power/window.sv
power_bench = $(SIM_RUN) --top pvpu_tb --top power_window -nospecify --threads $(THREADS) \
  --x-initial 0 -initreg random:1 $(1) \
  +test=$(POWER_TEST) +cases=$(POWER_CASES) +period_ns=$(POWER_PERIOD_NS)

# whole run first: it must pass, and it gives the window
define power_whole_run
@$(call power_bench,$(1)) $(call logged,$@.new)
@tail -1 $@.new | grep -qx "BENCH PASS" \
  || { tail -20 $@.new; echo "power: the bench fails with the netlist of $(2)"; exit 1; }
@grep -q "^FIGURE workload_start_ns [0-9]" $@.new && grep -q "^FIGURE workload_end_ns [0-9]" $@.new \
  || { echo "power: the bench gives no workload window"; exit 1; }
@mv $@.new $@
endef

# the same run again, ended with the window, with the scope's activity from its start (ticks of 1 ps)
define power_window_run
@from=$$(sed -n 's/^FIGURE workload_start_ns //p' $<); to=$$(sed -n 's/^FIGURE workload_end_ns //p' $<); \
  echo "window $$from to $$to ns"; \
  $(call power_bench,$(1)) +window_end_ns=$$to --activity $@ --activity-scope $(2) \
  --activity-from $${from}000 $(call logged,$(@D)/activity.log)
@from=$$(sed -n 's/^FIGURE workload_start_ns //p' $<); to=$$(sed -n 's/^FIGURE workload_end_ns //p' $<); \
  grep -q "^(TIMESCALE 1 ps)" $@ && awk -v span=$$((to - from)) \
  '/^\(DURATION / { found = 1; ns = $$2 / 1000.0; off = ns < span - 1 || ns > span + 1 } END { exit off || !found }' $@ \
  || { echo "power: $@ does not span the window in ps"; rm -f $@; exit 1; }
endef

# The layout and the sources are read, never rebuilt, so they are no prerequisites: a run of the
# flow's own stages goes first. Their content decides a rerun.
POWER_READ = $(POWER_DEF) $(POWER_SPEF) $(POWER_SOURCE_FILES)
POWER_SETTINGS = $(POWER_CLOCKS) $(POWER_PERIOD_NS) $(TYPICAL_LIB_FILES) $(ADDITIONAL_LIBS) $(POWER_KIT_MODELS)
$(POWER_DIR)/read.sha256: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(POWER_READ); echo '$(POWER_SETTINGS)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# netlist of the layout as it stands, then the copy that the simulator reads
$(POWER_DIR)/pvpu_part.v: $(POWER_DIR)/read.sha256 flow/power/netlist.tcl
	$(call started,power netlist $(POWER_RUN))
	@DEF_FILE=$(POWER_DEF) NETLIST_FILE=$@ $(PNR_RUN) flow/power/netlist.tcl $(call logged,$(@D)/netlist.log)

$(POWER_DIR)/sim/pvpu_part.v $(POWER_DIR)/sim/cells.v &: $(POWER_DIR)/pvpu_part.v flow/power/cell_scopes.py
	@mkdir -p $(@D)
	@python3 flow/power/cell_scopes.py --netlist $< --models $(POWER_KIT_MODELS) \
	  --out-netlist $(POWER_DIR)/sim/pvpu_part.v --out-wrappers $(POWER_DIR)/sim/cells.v

$(POWER_DIR)/bench.log: $(POWER_DIR)/read.sha256 $(POWER_DIR)/sim/pvpu_part.v $(POWER_DIR)/sim/cells.v \
  flow/power/window.sv
	$(call started,power bench $(POWER_RUN))
	$(call power_whole_run,$(POWER_BENCH_FILES),$(POWER_DEF))

$(POWER_DIR)/u_part0.saif: $(POWER_DIR)/bench.log
	$(call started,power activity $(POWER_RUN))
	$(call power_window_run,$(POWER_BENCH_FILES),pvpu_tb.dut.u_part0)

# the specification's fixed macro figures, as the grade's sign-off configuration gives them
POWER_PART_CONFIG = signoff/pvpu_part$(GS).toml
$(POWER_DIR)/power.txt $(POWER_DIR)/figures.txt &: $(POWER_DIR)/u_part0.saif $(POWER_DIR)/read.sha256 \
  flow/power/estimate.tcl flow/power/macro_mw.py flow/common/read_sdc.tcl $(PART_SDC) \
  $(POWER_PART_CONFIG) signoff/pvpu_part$(GS).limits.toml
	$(call started,power estimate $(POWER_RUN))
	@macros=$$(python3 flow/power/macro_mw.py $(POWER_PART_CONFIG)); \
	  LIB_FILES="$(TYPICAL_LIB_FILES) $(ADDITIONAL_LIBS)" DEF_FILE=$(POWER_DEF) SPEF_FILE="$(POWER_SPEF)" \
	  SDC_FILE=flow/sdc/pvpu_part_func$(GS).sdc CLOCKS=$(POWER_CLOCKS) MACRO_MW="$$macros" BLOCKS= \
	  QUIET_MESSAGES= ACTIVITY_FILE=$< ACTIVITY_SCOPE=pvpu_tb/dut/u_part0 \
	  REPORT_FILE=$(POWER_DIR)/power.txt.new FIGURES_FILE=$(POWER_DIR)/figures.txt \
	  $(PNR_RUN) flow/power/estimate.tcl $(call logged,$(@D)/estimate.log)
	@mv $(POWER_DIR)/power.txt.new $(POWER_DIR)/power.txt
	@cat $(POWER_DIR)/power.txt

# The top: its own netlist with the partitions' RTL in the boxes and the coefficient macros'
# models. Its layout reads the partition's abstract and typical timing model.
POWER_TOP_DEF ?= $(TOP)/$(POWER_STAGE)/pvpu_top.def
POWER_TOP_SPEF ?= $(if $(filter final,$(POWER_STAGE)),$(TOP_FINAL)/pvpu_top.spef)
POWER_PART_VIEWS ?= $(PART_ABSTRACT)
POWER_TOP_DIR := $(POWER_DIR)/top
POWER_TOP_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(POWER_PART_VIEWS)/pvpu_part.lef
POWER_TOP_LIBS = $(LIB_DIR)/fakeram7_256x32.lib $(POWER_PART_VIEWS)/pvpu_part_tt.lib
POWER_PART_SOURCE = $(addprefix $(POWER_SOURCE)/,$(PART_RTL))
POWER_TOP_SOURCE_FILES = $(POWER_PART_SOURCE) $(POWER_MACRO_MODELS) \
  $(POWER_SOURCE)/tb/pvpu_tb.sv $(POWER_CASES)/$(POWER_TEST).hex
POWER_TOP_BENCH_FILES = $(POWER_PART_SOURCE) $(POWER_TOP_DIR)/sim/pvpu_top.v $(POWER_TOP_DIR)/sim/cells.v \
  $(POWER_KIT_MODELS) $(POWER_MACRO_MODELS) $(POWER_SOURCE)/tb/pvpu_tb.sv flow/power/window.sv

# The partition's timing model warns that tied pins may switch as one once the constraints' constants
# reach it (STA-3792 and STA-3793). Its power is the partition's own estimate, so they are let pass.
POWER_TOP_QUIET := STA-3792 STA-3793

POWER_TOP_READ = $(POWER_TOP_DEF) $(POWER_TOP_SPEF) $(POWER_TOP_LEFS) $(POWER_TOP_LIBS) $(POWER_TOP_SOURCE_FILES)
POWER_TOP_SETTINGS = $(POWER_CLOCKS) $(POWER_PERIOD_NS) $(TYPICAL_LIB_FILES) $(POWER_KIT_MODELS)
$(POWER_TOP_DIR)/read.sha256: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(POWER_TOP_READ); echo '$(POWER_TOP_SETTINGS)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(POWER_TOP_DIR)/pvpu_top.v: $(POWER_TOP_DIR)/read.sha256 flow/power/netlist.tcl
	$(call started,power netlist $(POWER_RUN) top)
	@DEF_FILE=$(POWER_TOP_DEF) ADDITIONAL_LEFS="$(POWER_TOP_LEFS)" NETLIST_FILE=$@ \
	  $(PNR_RUN) flow/power/netlist.tcl $(call logged,$(@D)/netlist.log)

$(POWER_TOP_DIR)/sim/pvpu_top.v $(POWER_TOP_DIR)/sim/cells.v &: $(POWER_TOP_DIR)/pvpu_top.v flow/power/cell_scopes.py
	@mkdir -p $(@D)
	@python3 flow/power/cell_scopes.py --netlist $< --models $(POWER_KIT_MODELS) \
	  --out-netlist $(POWER_TOP_DIR)/sim/pvpu_top.v --out-wrappers $(POWER_TOP_DIR)/sim/cells.v

$(POWER_TOP_DIR)/bench.log: $(POWER_TOP_DIR)/read.sha256 $(POWER_TOP_DIR)/sim/pvpu_top.v \
  $(POWER_TOP_DIR)/sim/cells.v flow/power/window.sv
	$(call started,power bench $(POWER_RUN) top)
	$(call power_whole_run,$(POWER_TOP_BENCH_FILES),$(POWER_TOP_DEF))

$(POWER_TOP_DIR)/pvpu_top.saif: $(POWER_TOP_DIR)/bench.log
	$(call started,power activity $(POWER_RUN) top)
	$(call power_window_run,$(POWER_TOP_BENCH_FILES),pvpu_tb.dut)

POWER_TOP_CONFIG = signoff/pvpu_top$(TS).toml
$(POWER_TOP_DIR)/power.txt $(POWER_TOP_DIR)/figures.txt &: $(POWER_TOP_DIR)/pvpu_top.saif \
  $(POWER_TOP_DIR)/read.sha256 flow/power/estimate.tcl flow/power/macro_mw.py flow/common/read_sdc.tcl \
  $(TOP_SDC) $(POWER_TOP_CONFIG) signoff/pvpu_top$(TS).limits.toml
	$(call started,power estimate $(POWER_RUN) top)
	@macros=$$(python3 flow/power/macro_mw.py $(POWER_TOP_CONFIG)); \
	  LIB_FILES="$(TYPICAL_LIB_FILES) $(POWER_TOP_LIBS)" ADDITIONAL_LEFS="$(POWER_TOP_LEFS)" \
	  DEF_FILE=$(POWER_TOP_DEF) SPEF_FILE="$(POWER_TOP_SPEF)" SDC_FILE=flow/sdc/pvpu_top_func$(GS).sdc \
	  CLOCKS=$(POWER_CLOCKS) MACRO_MW="$$macros" BLOCKS=pvpu_part QUIET_MESSAGES="$(POWER_TOP_QUIET)" \
	  ACTIVITY_FILE=$< ACTIVITY_SCOPE=pvpu_tb/dut \
	  REPORT_FILE=$(POWER_TOP_DIR)/power.txt.new FIGURES_FILE=$(POWER_TOP_DIR)/figures.txt \
	  $(PNR_RUN) flow/power/estimate.tcl $(call logged,$(@D)/estimate.log)
	@mv $(POWER_TOP_DIR)/power.txt.new $(POWER_TOP_DIR)/power.txt
	@cat $(POWER_TOP_DIR)/power.txt

# the cluster: the top's own and four times the partition's estimate of the same run
$(POWER_TOP_DIR)/cluster.txt: $(POWER_TOP_DIR)/figures.txt $(POWER_DIR)/figures.txt flow/power/cluster.py
	@python3 flow/power/cluster.py --top $(POWER_TOP_DIR)/figures.txt \
	  --block pvpu_part $(POWER_DIR)/figures.txt > $@.new
	@mv $@.new $@
	@cat $@
