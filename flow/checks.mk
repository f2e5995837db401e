CHECKS := $(BUILD)/checks$(TS)

# checks and checks-negative need the partition placed, checks-top the top as well (the rectangle's
# top and the partition to their final views)
checks: fourstate latency part-scan part-stats
checks-negative: fourstate-negative latency-negative part-scan-negative stats-negative
checks-top: top-scan stats top-floorplan
ifeq ($(OUTLINE),rect)
checks-top: top-landings
endif
.PHONY: checks checks-negative checks-top fourstate latency part-scan top-scan part-stats stats lanes3 \
  fourstate-negative latency-negative part-scan-negative stats-negative top-floorplan top-floorplan-negative \
  ir-split ir-split-negative

# the rectangle's checks read the patched sources and model
ifeq ($(OUTLINE),rect)
CHECK_SOURCES := $(ECO_SRC)/patched
CHECK_RTL_DIR := $(ECO_SRC)/rtl
CHECK_MODEL_DIR := $(ECO_SRC)/model
else
CHECK_SOURCES :=
CHECK_RTL_DIR := rtl
CHECK_MODEL_DIR := model
endif
CHECK_RTL = $(CHECK_RTL_DIR)/pvpu_pkg.sv $(filter-out $(CHECK_RTL_DIR)/pvpu_pkg.sv,$(sort $(wildcard $(CHECK_RTL_DIR)/pvpu_*.sv)))
CHECK_MODELS = $(sort $(wildcard rtl/macros/*.sv)) $(sort $(wildcard tb/models/*.v))

# four-state reset run of the top and of the partition alone, from an unknown start
# The top's run expects the ID of the model beside the sources under test: $(2) is that model's
# folder and $(3) the design files, both those of the outline unless given.
model_id = $$(python3 -c 'import sys; sys.path[:0] = sys.argv[1:]; import pvpu_model; print(pvpu_model.ID_VALUE)' $(1))
fourstate_top = python3 scripts/sim_check.py --name fourstate-top --log $(1) \
  --figure core_cycles_checked --figure apb_cycles_checked --figure result_words_checked --figure apb_reads_checked \
  --figure id_expected \
  -- $(SIM_RUN) --top pvpu_top_fourstate_tb $(call sim_param,CLK_PERIOD,$(CLK_PERIOD_NS)) \
  $(call sim_param,EXPECTED_ID,$(call model_id,$(or $(2),$(CHECK_MODEL_DIR)))) $(or $(3),$(CHECK_RTL) $(CHECK_MODELS)) \
  tests/fourstate/pvpu_top_fourstate_tb.sv
fourstate_part = python3 scripts/sim_check.py --name fourstate-part --log $(1) \
  --figure window_cycles_checked --figure dump_cycles_checked --figure readout_cycles_checked \
  -- $(SIM_RUN) --top pvpu_part_fourstate_tb $(call sim_param,CLK_PERIOD,$(CLK_PERIOD_NS)) $(PART_RTL) rtl/macros/fakeregfile_128x64.sv \
  tb/models/ICGx1_ASAP7_75t_R.v tests/fourstate/pvpu_part_fourstate_tb.sv

fourstate: $(CHECK_SOURCES)
	$(call fourstate_top,$(CHECKS)/fourstate/top.log)
	$(call fourstate_part,$(CHECKS)/fourstate/part.log)

fourstate-negative: $(CHECK_SOURCES)
	python3 tests/negative.py missing-reset --source $(CHECK_RTL_DIR) --out $(CHECKS)/negative/fourstate \
	  -- $(call fourstate_top,$(CHECKS)/negative/fourstate/top.log)

# operation and coefficient latency in every partition
latency_run = python3 scripts/sim_check.py --name latency --log $(1) \
  $(foreach part,0 1 2 3,--figure op_edges_part$(part) --figure coef_edges_part$(part)) \
  -- $(SIM_RUN) --top pvpu_latency_tb $(call sim_param,CLK_PERIOD,$(CLK_PERIOD_NS)) $(CHECK_RTL) $(CHECK_MODELS) tests/latency/pvpu_latency_tb.sv

latency: $(CHECK_SOURCES)
	$(call latency_run,$(CHECKS)/latency/latency.log)

latency-negative: $(CHECK_SOURCES)
	python3 tests/negative.py late-coefficient --source $(CHECK_RTL_DIR) --out $(CHECKS)/negative/latency \
	  -- $(call latency_run,$(CHECKS)/negative/latency/latency.log)

# scan shift through every chain of a placed netlist, with the kit's cell models
KIT_MODELS = $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v)) $(PLATFORM_DIR)/verilog/stdcell/empty.v
SCAN_HOLDS := --hold scan_en=1 --hold test_mode=1
PART_SCAN_NETLIST ?= $(PART)/place/pvpu_part.v
PART_SCAN_CHAINS ?= $(PART)/place/scan_chains.txt

part_scan = python3 scripts/scan_shift.py --top pvpu_part --netlist $(2) --chains $(PART_SCAN_CHAINS) \
  --chain-count 8 --models $(KIT_MODELS) rtl/macros/fakeregfile_128x64.sv --clock clk $(SCAN_HOLDS) \
  --out $(1) -- $(SIM_RUN) --top scan_shift_tb

part-scan: $(PART)/place/pvpu_part.odb
	$(call part_scan,$(CHECKS)/part_scan,$(PART_SCAN_NETLIST))

part-scan-negative: $(PART)/place/pvpu_part.odb
	python3 tests/negative.py cut-scan-link --source $(PART_SCAN_NETLIST) --out $(CHECKS)/negative/part_scan \
	  -- $(call part_scan,$(CHECKS)/negative/part_scan/run,$(PART_SCAN_NETLIST))

# the top's chains pass through chain i of every partition, so both levels' netlists and chain files are read
TOP_SCAN_CHAINS := $(TOP)/place/scan_chains.txt
top_scan = python3 scripts/scan_shift.py --top pvpu_top --netlist $(1) --netlist $(TOP_SCAN_PART_NETLIST) \
  --chains $(TOP_SCAN_CHAINS) --block pvpu_part=$(PART_SCAN_CHAINS) --chain-count 9 \
  --models $(KIT_MODELS) $(CHECK_MODELS) --clock clk --clock pclk $(SCAN_HOLDS) \
  $(TOP_SCAN_OPTIONS) --out $(2) -- $(SIM_RUN) --top scan_shift_tb

# a lockup latch right before each of the 32 partition entries of the chain file; the shift then
# proves each one a latch of the netlist on its chain
lockup_check = awk '$$2 ~ /^scan_lockup_/ { latch[$$1] = 1; count++; next } \
  NF == 4 && $$3 == "chain" && !latch[$$1] { print "top-scan: MISS " $$2 " chain " $$4 " without a lockup latch before it"; bad = 1 } \
  { latch[$$1] = 0 } \
  END { print "top-scan: " count + 0 " lockup latches, 32 expected"; exit (bad || count != 32) }' $(1)

ifeq ($(OUTLINE),rect)
# The rectangle's chains are shifted through the final netlists of both levels, fill, taps and decaps
# included (the kit's empty.v models them). Like the hand-off, the check reads the final folders and
# never rebuilds them, so they are no prerequisites; a missing file fails it. The fill makes the run
# about 300 s on an idle machine, so the time-out is doubled.
TOP_SCAN_NETLIST ?= $(TOP)/final/pvpu_top.v
TOP_SCAN_PART_NETLIST ?= $(PART)/final/pvpu_part.v
TOP_SCAN_OPTIONS := --timeout 1200


top-scan:
	$(call lockup_check,$(TOP_SCAN_CHAINS))
	$(call top_scan,$(TOP_SCAN_NETLIST),$(CHECKS)/top_scan/run)

top-scan-negative:
	python3 tests/negative.py lost-lockup --source $(TOP_SCAN_CHAINS) --out $(CHECKS)/negative/top_scan \
	  -- $(call lockup_check,$(TOP_SCAN_CHAINS))
	python3 tests/negative.py cut-scan-link --source $(TOP_SCAN_NETLIST) --out $(CHECKS)/negative/top_scan \
	  -- $(call top_scan,$(TOP_SCAN_NETLIST),$(CHECKS)/negative/top_scan/run)
.PHONY: top-scan-negative
else
# the top's netlist, written from its placed database
TOP_SCAN_NETLIST ?= $(CHECKS)/top_scan/pvpu_top.v
TOP_SCAN_PART_NETLIST ?= $(PART_SCAN_NETLIST)

$(CHECKS)/top_scan/pvpu_top.v: $(TOP)/place/pvpu_top.odb
	@mkdir -p $(@D)
	@printf 'read_db %s\nwrite_verilog %s\n' $< $@ > $(@D)/write_netlist.tcl
	@$(PNR_RUN) $(@D)/write_netlist.tcl $(call logged,$(@D)/write_netlist.log)

top-scan: $(TOP_SCAN_NETLIST) $(PART)/place/pvpu_part.odb
	$(call top_scan,$(TOP_SCAN_NETLIST),$(CHECKS)/top_scan/run)
endif

# cells by threshold flavour against the SLVT cap, and utilization, per level and for the cluster
PART_STATS_DEF ?= $(PART)/place/pvpu_part.def
TOP_STATS_DEF ?= $(TOP)/place/pvpu_top.def
STATS_LEFS = $(TECH_LEF) $(SC_LEF) $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(ADDITIONAL_LEFS)
cell_stats = python3 scripts/cell_stats.py $(foreach level,$(1),--level $(level)) --lef $(STATS_LEFS) $(2)

part-stats: $(PART)/place/pvpu_part.odb
	$(call cell_stats,pvpu_part=$(PART_STATS_DEF))

stats: $(PART)/place/pvpu_part.odb $(TOP)/place/pvpu_top.odb
	$(call cell_stats,pvpu_part=$(PART_STATS_DEF) pvpu_top=$(TOP_STATS_DEF), \
	  $(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(PART_ABSTRACT)/pvpu_part.lef)

stats-negative: $(PART)/place/pvpu_part.odb
	python3 tests/negative.py slvt-share --source $(PART_STATS_DEF) --out $(CHECKS)/negative/stats \
	  -- $(call cell_stats,pvpu_part=$(PART_STATS_DEF))

# the partition synthesized with LANES = 3 from a copy of the package, against the shipped LANES = 4
LANES3 := $(CHECKS)/lanes3

$(LANES3)/pvpu_pkg.sv: rtl/pvpu_pkg.sv
	@mkdir -p $(@D)
	sed 's/parameter int LANES = 4;/parameter int LANES = 3;/' $< > $@
	grep -q 'parameter int LANES = 3;' $@

$(LANES3)/synth/pvpu_part.v: $(LANES3)/pvpu_pkg.sv $(PART_RTL) $(PART_SDC) tools/synth.tcl
	$(call started,pvpu_part synthesis with LANES = 3)
	@mkdir -p $(@D)
	@rm -rf $(@D)/stages
	@$(PART_ENV) VERILOG_FILES="$< $(filter-out rtl/pvpu_pkg.sv,$(PART_RTL))" SDC_FILE=flow/sdc/pvpu_part.sdc \
	  SYNTH_KEEP_MODULES="$(PART_KEEP_MODULES)" DONT_USE_CELLS="$(DONT_USE_CELLS) SDF*" \
	  $(SYNTH_RUN) $(call logged,$(@D)/synth.log)

lanes3: $(LANES3)/synth/pvpu_part.v $(PART)/synth/pvpu_part.v
	python3 scripts/cell_stats.py --label "LANES = 4" --level pvpu_part=$(PART)/synth/pvpu_part.v
	python3 scripts/cell_stats.py --label "LANES = 3" --level pvpu_part=$(LANES3)/synth/pvpu_part.v

# outline, channels, strip and margins of the placed top, against the floorplan's rules. The
# stage of the same name in flow/top.mk adds the floorplan as a prerequisite, so this check also
# runs after every rebuild of the floorplan stage.
TOP_FLOORPLAN_DEF ?= $(TOP)/place/pvpu_top.def
ifeq ($(OUTLINE),rect)
# the rectangle has no notch and so no strip rule: the band above the partitions is the top's own
# area, and the 12 um cap holds the channels between partitions only
top_floorplan = python3 scripts/check_top_floorplan.py --outline rect --def $(1) \
  --lef $(PART_ABSTRACT)/pvpu_part.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef --cell-lef $(SC_LEF) \
  --limits signoff/pvpu_top$(TS).limits.toml --channel 10 12 --margin 2 --wrap-margin 8
else
top_floorplan = python3 scripts/check_top_floorplan.py --def $(1) \
  --lef $(PART_ABSTRACT)/pvpu_part.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
  --channel 10 12 --strip 11 12 --margin 2 --wrap-margin 8
endif

top-floorplan: $(TOP)/place/pvpu_top.odb
	$(call top_floorplan,$(TOP_FLOORPLAN_DEF))

top-floorplan-negative: $(TOP)/place/pvpu_top.odb
	python3 tests/negative.py wide-channel --source $(TOP_FLOORPLAN_DEF) --out $(CHECKS)/negative/top_floorplan \
	  -- $(call top_floorplan,$(TOP_FLOORPLAN_DEF))
ifeq ($(OUTLINE),rect)
	for fault in raised-die notched-die sunk-macro stray-cell; do \
	  python3 tests/negative.py $$fault --source $(TOP_FLOORPLAN_DEF) --out $(CHECKS)/negative/top_floorplan \
	    -- $(call top_floorplan,$(TOP_FLOORPLAN_DEF)) || exit 1; done
endif

# supply landings: the top's via stacks must land on every partition's M5 straps at exactly the
# points of signoff/pvpu_part_sources.toml, which the L's grid wrote and which the partition's own
# drop analysis takes as its sources
LANDINGS := $(CHECKS)/landings

$(LANDINGS)/pvpu_part_sources.toml: $(TOP)/pdn/pvpu_top.odb flow/top/landings.tcl
	@mkdir -p $(@D)
	START_ODB=$< SOURCES_FILE=$@ $(PNR_RUN) flow/top/landings.tcl $(call logged,$(@D)/landings.log)
	@grep "^landings:" $(@D)/landings.log

# each point of the reference counts 1 and each point of the new file 2, so a point in both counts 3
landings_check = awk 'FNR == 1 { file++ } \
  /^sources\./ { net = substr($$1, 9); list = $$0; sub(/^[^[]*\[\[/, "", list); sub(/\]\]$$/, "", list); \
    count = split(list, points, /\], \[/); total[file, net] += count; \
    for (i = 1; i <= count; i++) found[net ", " points[i]] += file } \
  END { for (key in found) if (found[key] != 3 && misses++ < 10) print "landings: MISS " key " only in " ARGV[found[key]]; \
    split("VDD VSS", supplies, " "); \
    for (i = 1; i <= 2; i++) { net = supplies[i]; \
      print "landings: " net " " total[2, net] + 0 " points in " ARGV[2] ", " total[1, net] + 0 " in " ARGV[1]; \
      if (!total[1, net] || !total[2, net]) { print "landings: MISS no " net " points in one of the files"; misses++ } } \
    print "landings: " (misses ? misses " points differ" : "every point as in " ARGV[1]); exit (misses > 0) }' $(1) $(2)

top-landings: $(LANDINGS)/pvpu_part_sources.toml
	$(call landings_check,signoff/pvpu_part_sources.toml,$<)

top-landings-negative: $(LANDINGS)/pvpu_part_sources.toml
	python3 tests/negative.py moved-landing --source $< --out $(CHECKS)/negative/landings \
	  -- $(call landings_check,signoff/pvpu_part_sources.toml,$<)
.PHONY: top-landings top-landings-negative

# static drop of each level against its share and of both together against 3% per rail, from the
# reports of the last whole sign-off runs of the partition and the top
PART_REPORT ?= $(PART_SIGNOFF)/report.json
TOP_REPORT ?= $(TOP_SIGNOFF)/report.json
ir_split = python3 scripts/ir_split.py --level $(1) signoff/pvpu_part$(GS).limits.toml \
  --level $(2) signoff/pvpu_top$(TS).limits.toml --total 3.0

ir-split:
	$(call ir_split,$(PART_REPORT),$(TOP_REPORT))

ir-split-negative:
	python3 tests/negative.py top-drop --source $(TOP_REPORT) --out $(CHECKS)/negative/ir_split \
	  -- $(call ir_split,$(PART_REPORT),$(TOP_REPORT))

# power by unit, clock gating and activity of both levels, and the partition's power density, from
# the last whole sign-off runs of the partition and the top
POWER_REPORT := $(BUILD)/power$(TS)

power-report:
	@mkdir -p $(POWER_REPORT)
	python3 scripts/power_units.py part $(PART_SIGNOFF) --def $(PART)/final/pvpu_part.def \
	  --rst $(POWER_REPORT)/part_units.rst --csv $(POWER_REPORT)/part_units.csv
	python3 scripts/power_units.py top $(TOP_SIGNOFF) --def $(TOP_FINAL)/pvpu_top.def --lef $(PART)/final/pvpu_part.lef \
	  --block-report pvpu_part=$(PART_SIGNOFF)/report.json --rst $(POWER_REPORT)/top_units.rst --csv $(POWER_REPORT)/top_units.csv
	python3 scripts/power_activity.py part $(PART_SIGNOFF) $(PART)/final/pvpu_part.def \
	  --rst $(POWER_REPORT)/part_activity.rst --csv $(POWER_REPORT)/part_activity.csv
	python3 scripts/power_activity.py top $(TOP_SIGNOFF) $(TOP_FINAL)/pvpu_top.def --lef $(PART)/final/pvpu_part.lef \
	  --block-report pvpu_part=$(PART_SIGNOFF)/report.json --rst $(POWER_REPORT)/top_activity.rst --csv $(POWER_REPORT)/top_activity.csv
	$(PYTHON_EXE) scripts/power_density.py $(PART_SIGNOFF) $(PART)/final/pvpu_part.def $(POWER_REPORT)/pvpu_part_power.png \
	  --title "pvpu_part, power over the FIR window" --max 10000
.PHONY: power-report

# power over the whole workload run, for idle and configuration power beside the FIR window: copies
# of both configurations without the window and the goal. The top's copy counts each partition with
# the window figure of the partition's own whole sign-off run, so its whole-run total is its own
# power plus four times the partition's whole-run figure (scripts/power_whole.py).
$(POWER_REPORT)/%_whole.toml: signoff/%.toml
	@mkdir -p $(@D)
	@python3 scripts/power_whole.py config $< --limits-dir $(@D) > $@

power-whole: $(POWER_REPORT)/pvpu_part$(GS)_whole.toml $(POWER_REPORT)/pvpu_top$(TS)_whole.toml
	$(SIGNOFF) run $(POWER_REPORT)/pvpu_part$(GS)_whole.toml --only power -j $(THREADS) --out $(POWER_REPORT)/part_whole
	$(SIGNOFF) run $(POWER_REPORT)/pvpu_top$(TS)_whole.toml --only power -j $(THREADS) --out $(POWER_REPORT)/top_whole
	python3 scripts/power_whole.py total $(POWER_REPORT)/part_whole/report.json $(POWER_REPORT)/top_whole/report.json \
	  | tee $(POWER_REPORT)/whole.txt
.PHONY: power-whole

# The surviving control mutant, u_handshake_core.hold stuck at 0 in finish, against the design on
# the APB crossing: a proof that prdata, pslverr and pready never differ, from any start with the
# testbench's APB master, with and without test mode, and a cover that the mutant's response
# registers do differ inside (r30-mutant-1). The proof must fail on a copy whose read data has one
# bit inverted. The formal tools are not in CI.
FORMAL := $(BUILD)/formal
mutant-proof:
	tests/formal/hold_mutant/run.sh $(FORMAL)
.PHONY: mutant-proof
