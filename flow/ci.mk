# continuous integration
CI := $(BUILD)/ci
SIGNOFF := signoff

ci: ci-model ci-bench ci-mutants ci-part ci-early ci-checks ci-eco3
.PHONY: ci ci-model ci-bench ci-mutants ci-early ci-checks ci-eco3

ci-model:
	python3 model/pvpu_model.py --self-test > /dev/null
	! python3 model/pvpu_model.py --self-test --perturb-tap 37 > /dev/null
	rm -rf $(CI)/cases
	python3 model/gen_cases.py --out $(CI)/cases > /dev/null
	diff -rq tests/cases $(CI)/cases

ci-bench:
	$(SIGNOFF) run signoff/pvpu_part.toml --only lock,design,bench --out $(CI)/part-bench
	$(SIGNOFF) run signoff/pvpu_top.toml --only lock,design,bench,coverage --out $(CI)/top-bench

ci-mutants:
	$(SIGNOFF) run signoff/pvpu_top.toml --only mutants --out $(CI)/top-mutants

ci-early: part-place part-abstract top-synth
	$(SIGNOFF) run signoff/pvpu_part.toml --early $(PART)/place/pvpu_part.def --out $(CI)/part-early
	$(SIGNOFF) run signoff/pvpu_top.toml --early $(TOP)/synth/pvpu_top.v -D part_views=$(PART)/abstract -D part_lef=$(PART)/abstract/pvpu_part.lef --out $(CI)/top-early

ci-checks: checks checks-negative

# release 1.1's patches apply to the frozen sources, and its model, cases and bench agree
ci-eco3: eco3-cases
	$(SIGNOFF) run signoff/pvpu_part_eco3.toml --only lock,design,bench --out $(CI)/eco3-bench
