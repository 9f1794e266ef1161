# Routing and finishing settings

# The partition's layout goes into the top's, and the kit has none for the
# fakeram memories
export ADDITIONAL_GDS = $(PROJECT_ROOT)/build/pdaf_corr/results/asap7/pdaf_corr/base/6_final.gds
export GDS_ALLOW_EMPTY = fakeram.*

# Port budgets from the mean register arrival, as after the tree, and the
# resistance of the power layers for the final report
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/lib/constraints_after_cts.tcl
export PRE_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/pdaf_engine/final_report.tcl
