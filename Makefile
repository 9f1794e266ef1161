# PDAF engine implementation

.DEFAULT_GOAL := pdaf_corr

include flow/make/block.mk

$(eval $(call block_flow,pdaf_corr))

# Partition through detailed placement, with its placed timing
.PHONY: pdaf_corr
pdaf_corr: pdaf_corr-place_report

# Continuous integration: the partition through global placement and its checks
.PHONY: ci-flow
ci-flow: pdaf_corr-ci-checks pdaf_corr-check-floorplan

# Top level, on the same library
-include flow/make/pdaf_engine.mk

# Test command of the README: benches and mutants at both levels, the
# committed cases against their generators, the partition flow with its
# checks, the early sign-off of both levels and the four-state power-up run
.PHONY: test test-function test-cases test-flow
test: test-function test-cases test-flow four-state

test-function:
	signoff run signoff/pdaf_corr.toml --only lock,design,bench,mutants --out build/test/pdaf_corr
	signoff run signoff/pdaf_engine.toml --only lock,design,bench,mutants --out build/test/pdaf_engine

test-cases:
	rm -rf build/test/cases
	mkdir -p build/test/cases
	python3 model/gen_corr_cases.py --out build/test/cases > build/test/gen_corr_cases.log
	python3 model/gen_cases.py --out build/test/cases > build/test/gen_cases.log
	diff -r tests/cases build/test/cases
	@echo "test-cases: the committed cases equal their generators' output"

test-flow: ci-flow pdaf_corr-early pdaf_engine-early

# Early sign-off of the top on its synthesized netlist, with the partition's
# views of every corner
.PHONY: pdaf_engine-early
pdaf_engine-early: build/pdaf_engine/stamps/synth build/pdaf_engine/stamps/abstract_typical
	@flow/make/run_stage.sh build/pdaf_engine early signoff run signoff/pdaf_engine.toml --early $(pdaf_engine_RESULTS)/1_2_yosys.v

# Power-up of the top in four-state simulation, with no traffic
.PHONY: four-state
four-state:
	scripts/four_state.sh
