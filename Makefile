# PDAF engine implementation

.DEFAULT_GOAL := pdaf_corr

include flow/make/block.mk

$(eval $(call block_flow,pdaf_corr))

# Partition to GDS
.PHONY: pdaf_corr
pdaf_corr: pdaf_corr-gds

# Continuous integration: the partition through global placement and its checks
.PHONY: ci-flow
ci-flow: pdaf_corr-ci-checks pdaf_corr-check-floorplan

# Top level, on the same library
-include flow/make/pdaf_engine.mk

# Hand-off views of both levels
include flow/make/views.mk

# Test command of the README: benches, mutants and coverage at both levels, the
# committed cases against their generators, the partition flow with its
# checks, the early sign-off of both levels and the four-state power-up run
.PHONY: test test-function test-cases test-flow
test: test-function test-cases test-flow four-state

# The two levels' runs go one after the other: with both side by side, one
# CI run lost a mutant bench to 'Text file busy' when sign-off started it
test-function: test-function-pdaf_corr test-function-pdaf_engine
test-function-pdaf_engine: | test-function-pdaf_corr

.PHONY: test-function-pdaf_corr test-function-pdaf_engine
test-function-pdaf_corr:
	signoff run signoff/pdaf_corr.toml --only lock,design,bench,mutants,coverage --out build/test/pdaf_corr

test-function-pdaf_engine:
	signoff run signoff/pdaf_engine.toml --only lock,design,bench,mutants,coverage --out build/test/pdaf_engine

test-cases:
	rm -rf build/test/cases
	mkdir -p build/test/cases
	python3 model/gen_corr_cases.py --out build/test/cases > build/test/gen_corr_cases.log
	python3 model/gen_cases.py --out build/test/cases > build/test/gen_cases.log
	diff -r tests/cases build/test/cases
	@echo "test-cases: the committed cases equal their generators' output"

test-flow: ci-flow pdaf_corr-early pdaf_engine-early

# Early sign-off of the top on its synthesized netlist, with the placed
# partition's views of every corner
.PHONY: pdaf_engine-early
pdaf_engine-early: build/pdaf_engine/stamps/synth
	@flow/make/run_stage.sh build/pdaf_engine early signoff run signoff/pdaf_engine.toml --early $(pdaf_engine_RESULTS)/1_2_yosys.v \
	  -D partition_views=build/pdaf_engine/abstract_place

# Power-up of the top in four-state simulation, idle and then one short frame
.PHONY: four-state
four-state:
	scripts/four_state.sh

# Sign-off of both levels from a clean checkout: each level to GDS and its
# views, the whole sign-off run of each, the scan shift simulation and flat
# timing with the targets. Every step runs whatever an earlier one gave, and
# the target fails at the end if any step failed.
SIGNOFF_LOGS := build/signoff_logs
# After a change that moves the design's figures, SIGNOFF_RECORD=--record
# writes them to runs/signoff.csv instead of comparing them
SIGNOFF_RECORD ?=
PDAF_CORR_FINAL_DIR := build/pdaf_corr/results/asap7/pdaf_corr/eco
PDAF_CORR_CHAINS := build/pdaf_corr/results/asap7/pdaf_corr/base/scan_chains.txt
PDAF_ENGINE_FINAL_DIR := build/pdaf_engine/results/asap7/pdaf_engine/eco
PDAF_ENGINE_CHAINS := build/pdaf_engine/results/asap7/pdaf_engine/base/scan_chains.txt

# $(1) step name, $(2) command
define signoff_step
	@mkdir -p $(SIGNOFF_LOGS)
	@echo "[$$(date +%H:%M:%S)] $(1): started, log in $(SIGNOFF_LOGS)/$(1).log"
	@( $(2) ) > $(SIGNOFF_LOGS)/$(1).log 2>&1; echo $$? > $(SIGNOFF_LOGS)/$(1).status; \
	  echo "[$$(date +%H:%M:%S)] $(1): exit $$(cat $(SIGNOFF_LOGS)/$(1).status)"; tail -n 3 $(SIGNOFF_LOGS)/$(1).log
endef

.PHONY: signoff signoff-pdaf_corr signoff-pdaf_engine scan-shift
signoff: signoff-pdaf_corr signoff-pdaf_engine scan-shift flat-timing clock-slew
	@failed=0; for step in $^; do \
	  status=$$(cat $(SIGNOFF_LOGS)/$$step.status 2>/dev/null || echo missing); \
	  echo "$$step: $$status"; [ "$$status" = 0 ] || failed=1; done; exit $$failed

signoff-pdaf_corr: pdaf_corr-eco
	$(call signoff_step,signoff-pdaf_corr,signoff run signoff/pdaf_corr.toml $(SIGNOFF_RECORD))

signoff-pdaf_engine: pdaf_engine-eco pdaf_engine-abstract-signoff | signoff-pdaf_corr
	$(call signoff_step,signoff-pdaf_engine,signoff run signoff/pdaf_engine.toml $(SIGNOFF_RECORD))

scan-shift: pdaf_corr-eco pdaf_engine-eco
	$(call signoff_step,scan-shift,scripts/scan_shift.sh --level pdaf_corr \
	  --netlist $(PDAF_CORR_FINAL_DIR)/6_final.v --chains $(PDAF_CORR_CHAINS) \
	  --out build/scan_shift/pdaf_corr && scripts/scan_shift.sh --level pdaf_engine \
	  --netlist $(PDAF_ENGINE_FINAL_DIR)/6_final.v --chains $(PDAF_ENGINE_CHAINS) \
	  --partition-netlist $(PDAF_CORR_FINAL_DIR)/6_final.v --partition-chains $(PDAF_CORR_CHAINS) \
	  --out build/scan_shift/pdaf_engine)

# Clock pin slew of both levels in each mode at SS, TT and FF against the
# SDC's clock path limit, on the sign-off runs' netlists and parasitics
.PHONY: clock-slew
clock-slew: | signoff-pdaf_engine
	$(call signoff_step,clock-slew,scripts/clock_slew.sh --out build/clock_slew)

# Flat timing across both levels on the sign-off runs' netlists and
# parasitics, then the targets that sign-off does not measure
.PHONY: flat-timing
flat-timing: | signoff-pdaf_engine
	$(call signoff_step,flat-timing,scripts/flat_timing.sh --out build/flat; status=$$?; \
	  python3 scripts/targets.py --flat build/flat || status=1; exit $$status)
