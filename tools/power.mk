# Power of pvpu_part over the workload's FIR window, from a stage's layout: the bench runs with the
# stage's netlist in all four partitions, the simulator writes the pin activity of u_part0 over the
# window, and report_power reads it on that layout (flow/power).
#   make -f Makefile -f tools/power.mk power-estimate POWER_STAGE=place   (or cts, final)
# Another layout takes POWER_RUN, POWER_DEF and POWER_SPEF, and POWER_SOURCE for its rtl/, tb/ and tests/.
POWER := $(BUILD)/powerest
POWER_STAGE ?= final
POWER_RUN ?= $(POWER_STAGE)
POWER_DEF ?= $(PART)/$(POWER_STAGE)/pvpu_part.def
POWER_SPEF ?= $(if $(filter final,$(POWER_STAGE)),$(PART)/final/pvpu_part.spef)
POWER_CLOCKS ?= $(if $(filter place,$(POWER_STAGE)),ideal,propagated)
POWER_SOURCE ?= .
POWER_CASES ?= $(POWER_SOURCE)/tests/cases
POWER_TEST ?= workload
POWER_PERIOD_NS ?= 0.8138
POWER_DIR := $(POWER)/$(POWER_RUN)
.PHONY: power-estimate

power-estimate: $(POWER_DIR)/power.txt

# The top's RTL around the netlist, with the kit's models in place of the bench's own. RTL registers
# start at 0 and the cells' at random, so that no net of u_part0 is unknown in the window.
POWER_KIT_MODELS = $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v)) \
  $(PLATFORM_DIR)/verilog/stdcell/empty.v
POWER_TOP_RTL = $(POWER_SOURCE)/rtl/pvpu_pkg.sv $(POWER_SOURCE)/rtl/pvpu_clock_gate.sv \
  $(filter-out $(addprefix $(POWER_SOURCE)/,$(PART_RTL)),$(sort $(wildcard $(POWER_SOURCE)/rtl/pvpu_*.sv)))
POWER_SOURCE_FILES = $(POWER_TOP_RTL) $(sort $(wildcard $(POWER_SOURCE)/rtl/macros/*.sv)) \
  $(POWER_SOURCE)/tb/pvpu_tb.sv $(POWER_CASES)/$(POWER_TEST).hex
POWER_BENCH_FILES = $(POWER_TOP_RTL) $(POWER_DIR)/sim/pvpu_part.v $(POWER_DIR)/sim/cells.v $(POWER_KIT_MODELS) \
  $(sort $(wildcard $(POWER_SOURCE)/rtl/macros/*.sv)) $(POWER_SOURCE)/tb/pvpu_tb.sv flow/power/window.sv
power_bench = $(SIM_RUN) --top pvpu_tb --top power_window -nospecify --threads $(THREADS) \
  --x-initial 0 -initreg random:1 $(POWER_BENCH_FILES) \
  +test=$(POWER_TEST) +cases=$(POWER_CASES) +period_ns=$(POWER_PERIOD_NS)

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

# whole run first: it must pass, and it gives the window
$(POWER_DIR)/bench.log: $(POWER_DIR)/read.sha256 $(POWER_DIR)/sim/pvpu_part.v $(POWER_DIR)/sim/cells.v \
  flow/power/window.sv
	$(call started,power bench $(POWER_RUN))
	@$(power_bench) $(call logged,$@.new)
	@tail -1 $@.new | grep -qx "BENCH PASS" \
	  || { tail -20 $@.new; echo "power: the bench fails with the netlist of $(POWER_DEF)"; exit 1; }
	@grep -q "^FIGURE workload_start_ns [0-9]" $@.new && grep -q "^FIGURE workload_end_ns [0-9]" $@.new \
	  || { echo "power: the bench gives no workload window"; exit 1; }
	@mv $@.new $@

# the same run again, ended with the window, with u_part0's activity from its start (ticks of 1 ps)
$(POWER_DIR)/u_part0.saif: $(POWER_DIR)/bench.log
	$(call started,power activity $(POWER_RUN))
	@from=$$(sed -n 's/^FIGURE workload_start_ns //p' $<); to=$$(sed -n 's/^FIGURE workload_end_ns //p' $<); \
	  echo "window $$from to $$to ns"; \
	  $(power_bench) +window_end_ns=$$to --activity $@ --activity-scope pvpu_tb.dut.u_part0 \
	  --activity-from $${from}000 $(call logged,$(@D)/activity.log)
	@from=$$(sed -n 's/^FIGURE workload_start_ns //p' $<); to=$$(sed -n 's/^FIGURE workload_end_ns //p' $<); \
	  grep -q "^(TIMESCALE 1 ps)" $@ && awk -v span=$$((to - from)) \
	  '/^\(DURATION / { found = 1; ns = $$2 / 1000.0; off = ns < span - 1 || ns > span + 1 } END { exit off || !found }' $@ \
	  || { echo "power: $@ does not span the window in ps"; rm -f $@; exit 1; }

$(POWER_DIR)/power.txt: $(POWER_DIR)/u_part0.saif $(POWER_DIR)/read.sha256 flow/power/estimate.tcl \
  flow/common/read_sdc.tcl $(PART_SDC)
	$(call started,power estimate $(POWER_RUN))
	@LIB_FILES="$(TYPICAL_LIB_FILES) $(ADDITIONAL_LIBS)" DEF_FILE=$(POWER_DEF) SPEF_FILE="$(POWER_SPEF)" \
	  SDC_FILE=flow/sdc/pvpu_part_func.sdc CLOCKS=$(POWER_CLOCKS) \
	  ACTIVITY_FILE=$< ACTIVITY_SCOPE=pvpu_tb/dut/u_part0 REPORT_FILE=$@.new \
	  $(PNR_RUN) flow/power/estimate.tcl $(call logged,$(@D)/estimate.log)
	@mv $@.new $@
	@cat $@
