# Routing and finishing settings

# The kit has no layout for the fakeram memories
export GDS_ALLOW_EMPTY = fakeram.*

# Port budgets from the mean register arrival, as after the tree
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/lib/constraints_after_cts.tcl
export PRE_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/lib/constraints_after_cts.tcl
