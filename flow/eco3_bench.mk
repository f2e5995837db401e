# the bench sees the saturation change: the mixed-scale case of release 1.1 fails on release 1.0, as RTL
# and as its final netlist, and passes on the patched RTL and the new netlist. The netlists are read,
# never rebuilt, so they are no prerequisites here.
ECO3_NEGATIVE := $(ECO3)/negative
ECO3_BENCH_CASES := $(ECO3_SRC)/tests/cases
ECO3_RELEASED_NETLIST := $(ECO2_FINAL)/pvpu_part.v
ECO3_BENCH_NETLIST ?= $(ECO3_FINAL)/pvpu_part.v
.PHONY: eco3-bench-negative

# one copy of the sources, as RTL
eco3_bench_rtl = $(SIM_RUN) --threads 1 --top pvpu_tb $(1)/rtl/pvpu_pkg.sv \
  $(filter-out %/pvpu_pkg.sv,$(sort $(wildcard $(1)/rtl/pvpu_*.sv))) \
  $(sort $(wildcard $(1)/rtl/macros/*.sv $(1)/tb/models/*.v)) $(1)/tb/pvpu_tb.sv \
  +test=mixed_scale +cases=$(ECO3_BENCH_CASES) +period_ns=0.8138

# the top's RTL around a partition netlist, with the kit's cell models in place of the bench's own
ECO3_BENCH_TOP_RTL = $(ECO3_SRC)/rtl/pvpu_pkg.sv $(ECO3_SRC)/rtl/pvpu_clock_gate.sv \
  $(filter-out $(addprefix $(ECO3_SRC)/,$(PART_RTL)),$(sort $(wildcard $(ECO3_SRC)/rtl/pvpu_*.sv)))
eco3_bench_gates = $(SIM_RUN) --threads 1 --top pvpu_tb $(ECO3_BENCH_TOP_RTL) $(1) $(KIT_MODELS) \
  $(sort $(wildcard $(ECO3_SRC)/rtl/macros/*.sv)) $(ECO3_SRC)/tb/pvpu_tb.sv \
  +test=mixed_scale +cases=$(ECO3_BENCH_CASES) +period_ns=0.8138

# The kit has models of its RVT cells only, and every flavour of a cell has the same function, so the
# netlist is simulated as a copy with its LVT and SLVT cells renamed.
eco3_bench_copy = test -f $(1) || { echo "eco3-bench-negative: FAIL no netlist $(1)"; exit 1; }; \
  sed -E 's/(_ASAP7_75t_)(SL|L)\b/\1R/g' $(1) > $(2)

eco3_bench_pass = grep -q "^BENCH PASS" $(1) && ! grep -q "BENCH FAIL\|^ERROR" $(1)

# A run on release 1.0 must fail on its results alone, and only where a 32-bit lane word of the
# expected result holds -32767 (8001) and the seen one holds -32768 (8000).
eco3_bench_old_rule = awk ' \
  /^BENCH FAIL .*: [0-9]+ errors$$/ { total = $$(NF - 1); next } \
  /^BENCH FAIL .*: result word [0-9]+: seen [0-9a-f]+ expected [0-9a-f]+ / { \
    words++; \
    for (i = 1; i <= 29; i += 4) { \
      seen = substr($$8, i, 4); wanted = substr($$10, i, 4); \
      if (seen == "8000" && wanted == "8001") lanes++; else if (seen != wanted) other++; \
    } \
    next; \
  } \
  /^BENCH FAIL/ { other++ } \
  /^ERROR/ { errors++ } \
  END { \
    printf "%d result words differ, in %d results of -32768 where -32767 is expected, %d other faults\n", \
      words, lanes, other + (total != words) + (errors != words); \
    exit !(words > 0 && lanes >= words && other == 0 && total == words && errors == words); \
  }' $(1)

eco3-bench-negative: $(ECO3_SRC)/cases.txt $(ECO_SRC)/patched
	@mkdir -p $(ECO3_NEGATIVE)

	@$(call eco3_bench_rtl,$(ECO_SRC)) > $(ECO3_NEGATIVE)/rtl_release10.log 2>&1 || true
	@$(call eco3_bench_old_rule,$(ECO3_NEGATIVE)/rtl_release10.log) \
	  || { tail -20 $(ECO3_NEGATIVE)/rtl_release10.log; \
	       echo "eco3-bench-negative: FAIL release 1.0 RTL does not fail on the saturation alone"; exit 1; }
	@grep -m2 "BENCH FAIL" $(ECO3_NEGATIVE)/rtl_release10.log
	@echo "eco3-bench-negative: release 1.0 RTL fails as it should"

	@$(call eco3_bench_rtl,$(ECO3_SRC)) > $(ECO3_NEGATIVE)/rtl_release11.log 2>&1 || true
	@$(call eco3_bench_pass,$(ECO3_NEGATIVE)/rtl_release11.log) \
	  || { tail -20 $(ECO3_NEGATIVE)/rtl_release11.log; echo "eco3-bench-negative: FAIL the patched RTL fails"; exit 1; }
	@echo "eco3-bench-negative: release 1.1 RTL passes"

	@$(call eco3_bench_copy,$(ECO3_RELEASED_NETLIST),$(ECO3_NEGATIVE)/netlist_release10.v)
	@$(call eco3_bench_gates,$(ECO3_NEGATIVE)/netlist_release10.v) > $(ECO3_NEGATIVE)/gates_release10.log 2>&1 || true
	@$(call eco3_bench_old_rule,$(ECO3_NEGATIVE)/gates_release10.log) \
	  || { tail -20 $(ECO3_NEGATIVE)/gates_release10.log; \
	       echo "eco3-bench-negative: FAIL the release 1.0 netlist does not fail on the saturation alone"; exit 1; }
	@grep -m2 "BENCH FAIL" $(ECO3_NEGATIVE)/gates_release10.log
	@echo "eco3-bench-negative: release 1.0 netlist $(ECO3_RELEASED_NETLIST) fails as it should"

	@$(call eco3_bench_copy,$(ECO3_BENCH_NETLIST),$(ECO3_NEGATIVE)/netlist_release11.v)
	@$(call eco3_bench_gates,$(ECO3_NEGATIVE)/netlist_release11.v) > $(ECO3_NEGATIVE)/gates_release11.log 2>&1 || true
	@$(call eco3_bench_pass,$(ECO3_NEGATIVE)/gates_release11.log) \
	  || { tail -20 $(ECO3_NEGATIVE)/gates_release11.log; \
	       echo "eco3-bench-negative: FAIL the netlist $(ECO3_BENCH_NETLIST) fails"; exit 1; }
	@echo "eco3-bench-negative: release 1.1 netlist $(ECO3_BENCH_NETLIST) passes"
	@echo "eco3-bench-negative: PASS, the bench fails release 1.0 and passes release 1.1, as RTL and netlist"
