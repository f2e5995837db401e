ECO_BENCH := $(ECO)/bench$(TS)
ECO_BENCH_CASES := $(ECO_SRC)/tests/cases
ECO_BENCH_RUNS := reset_core reset_apb reset_both coef_swap back_to_back random_s1 random_s2
.PHONY: eco-bench-negative eco-bench-negative-rtl eco-bench-negative-gates

# The netlists are read, never rebuilt, so they are no prerequisites. The ECO changes no partition,
# so the ECO's top takes the released partition netlist unless another is given. With OUTLINE=rect the
# released top is release 4.0's rectangle, whose RTL is release 2.0's.
ECO_BENCH_BASE_RELEASE := $(if $(filter rect,$(OUTLINE)),4.0,2.0)
ECO_BENCH_BASE_NETLIST ?= $(TOP)/final/pvpu_top.v
ECO_BENCH_BASE_PART_NETLIST ?= $(PART)/final/pvpu_part.v
ECO_BENCH_NETLIST ?=
ECO_BENCH_PART_NETLIST ?= $(ECO_BENCH_BASE_PART_NETLIST)

# every changed run of the design file on one set of sources
# $(1) folder of the logs, $(2) design files, $(3) rule: old or new, $(4) name of the design
eco_bench_set = mkdir -p $(1); failed=0; \
  for run in $(ECO_BENCH_RUNS); do \
    test=$$(echo "$$run" | sed -E 's/^random_s([0-9]+)$$/random +seed=\1/'); \
    $(SIM_RUN) --threads 1 --top pvpu_tb $(2) $(ECO_SRC)/tb/pvpu_tb.sv +test=$$test +cases=$(ECO_BENCH_CASES) \
      +period_ns=$(CLK_PERIOD_NS) > $(1)/$$run.log 2>&1 || true; \
    if $(call eco_bench_$(3),$(1)/$$run.log,$(4) $$run); then :; \
    else tail -5 $(1)/$$run.log; failed=1; fi; \
  done; \
  test $$failed = 0 || { echo "eco-bench-negative: FAIL $(4), logs in $(1)"; exit 1; }

eco_bench_new = grep -q "^BENCH PASS" $(1) && ! grep -q "BENCH FAIL\|^ERROR" $(1) && echo "$(2): BENCH PASS"

# A run on the released design must fail on the new reasons alone: reads of ERROR that differ from the
# expected value in bit 1 only, and reads of ID that return 50560001 where 50560002 is expected.
# Each failure prints one BENCH FAIL line and one simulator error, and the run ends with their count.
eco_bench_old = awk -v name="$(2)" ' \
  function digit(text) { return index("0123456789abcdef", text) - 1 } \
  /^BENCH FAIL [^ ]*: [0-9]+ errors$$/ { total = $$(NF - 1); next } \
  /^BENCH FAIL [^ ]*: APB read 0x[0-9a-f]+: seen [0-9a-f]+ expected [0-9a-f]+ \(mask ffffffff\) / { \
    address = substr($$6, 3, 3); seen = $$8; wanted = $$10; \
    last_seen = digit(substr(seen, 8, 1)); last_wanted = digit(substr(wanted, 8, 1)); \
    if (address ~ /^01[89ab]$$/ && substr(seen, 1, 7) == substr(wanted, 1, 7) && last_seen != last_wanted \
        && int(last_seen / 4) == int(last_wanted / 4) && last_seen % 2 == last_wanted % 2) flag++; \
    else if (address ~ /^00[0-3]$$/ && seen == "50560001" && wanted == "50560002") id++; \
    else other++; \
    next; \
  } \
  /^BENCH FAIL/ { other++ } \
  /^BENCH PASS/ { passed++ } \
  /^ERROR/ { errors++ } \
  END { \
    faults = other + (total != flag + id) + (errors != flag + id) + passed; \
    printf "%s: %d reads of ERROR differ in bit 1, %d reads of ID give 50560001, %d other faults\n", \
      name, flag, id, faults; \
    exit !(flag + id > 0 && faults == 0); \
  }' $(1)

# The kit has models of its RVT cells only, and every flavour of a cell has the same function, so each
# netlist is simulated as a copy with its LVT and SLVT cells renamed.
eco_bench_copy = test -n "$(1)" && test -f "$(1)" || { echo "eco-bench-negative: FAIL no netlist '$(1)'$(3)"; exit 1; }; \
  mkdir -p $(dir $(2)); sed -E 's/(_ASAP7_75t_)(SL|L)\b/\1R/g' $(1) > $(2)

eco_bench_gates = $(1)/pvpu_top.v $(1)/pvpu_part.v $(KIT_MODELS) $(sort $(wildcard $(ECO_SRC)/rtl/macros/*.sv))

eco-bench-negative: eco-bench-negative-rtl eco-bench-negative-gates
	@echo "eco-bench-negative: PASS, the new cases fail on release $(ECO_BENCH_BASE_RELEASE) and pass on the ECO, as RTL and netlist"

eco-bench-negative-rtl: $(ECO_SRC)/cases.txt
	@$(call eco_bench_set,$(ECO_BENCH)/rtl_release20,$(CHECK_RTL) $(CHECK_MODELS),old,release 2.0 RTL)
	@$(call eco_bench_set,$(ECO_BENCH)/rtl_patched,$(ECO_RTL) $(ECO_MODELS),new,patched RTL)
	@echo "eco-bench-negative: the new cases fail on release 2.0's RTL for the new reasons alone and pass on the patched RTL"

eco-bench-negative-gates: $(ECO_SRC)/cases.txt
	@$(call eco_bench_copy,$(ECO_BENCH_BASE_NETLIST),$(ECO_BENCH)/netlist_released/pvpu_top.v)
	@$(call eco_bench_copy,$(ECO_BENCH_BASE_PART_NETLIST),$(ECO_BENCH)/netlist_released/pvpu_part.v)
	@$(call eco_bench_set,$(ECO_BENCH)/gates_released,$(call eco_bench_gates,$(ECO_BENCH)/netlist_released),old,release $(ECO_BENCH_BASE_RELEASE) netlist)
	@echo "eco-bench-negative: release $(ECO_BENCH_BASE_RELEASE) netlist $(ECO_BENCH_BASE_NETLIST) fails for the new reasons alone"
	@$(call eco_bench_copy,$(ECO_BENCH_NETLIST),$(ECO_BENCH)/netlist_eco/pvpu_top.v, (set ECO_BENCH_NETLIST to the ECO's final top netlist))
	@$(call eco_bench_copy,$(ECO_BENCH_PART_NETLIST),$(ECO_BENCH)/netlist_eco/pvpu_part.v)
	@$(call eco_bench_set,$(ECO_BENCH)/gates_eco,$(call eco_bench_gates,$(ECO_BENCH)/netlist_eco),new,ECO netlist)
	@echo "eco-bench-negative: ECO netlist $(ECO_BENCH_NETLIST) passes"
