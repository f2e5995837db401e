# continuous integration
CI := $(BUILD)/ci$(GS)
SIGNOFF := signoff

ci: ci-model ci-bench ci-mutants ci-part ci-early ci-checks abstract-negative ci-1352 ci-rect
.PHONY: ci ci-model ci-bench ci-mutants ci-early ci-checks ci-1352 ci-rect ci-rect-early

# the 1351.68 MHz grade: its bench at its own clock, and its partition's flow through placement
ci-1352:
	$(MAKE) GRADE=1352 ci-bench ci-part ci-early

# the rectangular derivative: its patched model and cases, the testbench with coverage and mutants
# through its configuration, the four-state reset run of its RTL, and early sign-off on its synthesized top
ci-rect: eco-cases
	$(SIGNOFF) run signoff/pvpu_top_rect.toml --only lock,design,bench,coverage,mutants --out $(CI)/rect-bench
	$(MAKE) OUTLINE=rect fourstate ci-rect-early

ci-rect-early: part-abstract top-synth
	$(SIGNOFF) run signoff/pvpu_top_rect.toml --early $(TOP_SYNTH)/pvpu_top.v -D part_views=$(PART)/abstract \
	  -D part_lef=$(PART)/abstract/pvpu_part.lef --out $(CI)/top-rect-early

ci-model:
	python3 model/pvpu_model.py --self-test > /dev/null
	! python3 model/pvpu_model.py --self-test --perturb-tap 37 > /dev/null
	rm -rf $(CI)/cases
	python3 model/gen_cases.py --out $(CI)/cases > /dev/null
	diff -rq tests/cases $(CI)/cases

ci-bench:
	$(SIGNOFF) run signoff/pvpu_part$(GS).toml --only lock,design,bench --out $(CI)/part-bench
	$(SIGNOFF) run signoff/pvpu_top$(GS).toml --only lock,design,bench,coverage --out $(CI)/top-bench

ci-mutants:
	$(SIGNOFF) run signoff/pvpu_top.toml --only mutants --out $(CI)/top-mutants

ci-early: part-place part-abstract top-synth
	$(SIGNOFF) run signoff/pvpu_part$(GS).toml --early $(PART)/place/pvpu_part.def --out $(CI)/part-early
	$(SIGNOFF) run signoff/pvpu_top$(GS).toml --early $(TOP)/synth/pvpu_top.v -D part_views=$(PART)/abstract -D part_lef=$(PART)/abstract/pvpu_part.lef --out $(CI)/top-early

ci-checks: checks checks-negative
