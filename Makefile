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
