# Placement settings

# Target density a fifth of the way from the cells' own density to full, so
# that the setting follows the netlist while its size still moves
export PLACE_DENSITY_LB_ADDON = 0.20
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_REPORT_METRICS = 1

# Connect the supplies of the buffers that each step adds
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/lib/global_connect.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/lib/global_connect.tcl
