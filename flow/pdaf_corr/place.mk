# Placement settings

# Target density a fifth of the way from the cells' own density to full, so
# that the setting follows the netlist while its size still moves
export PLACE_DENSITY_LB_ADDON = 0.20
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_REPORT_METRICS = 1

# Chains: six on clk and the last on ring_clk
export SCAN_CLK_CHAINS = 0 1 2 3 4 5
export SCAN_RING_CHAINS = 6
export SCAN_IN_BUFFER = BUFx4_ASAP7_75t_L
export SCAN_OUT_BUFFER = BUFx4_ASAP7_75t_L

# Stitch the chains by location, and connect the supplies of the buffers that
# each step adds
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/lib/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/lib/global_connect.tcl
