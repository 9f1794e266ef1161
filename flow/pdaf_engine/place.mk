# Placement settings

export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1

# The top's cells fill a seventh of the free area. With routability on, the
# placer found 15% of its tiles overflowed in each of 24 rounds, unchanged by
# cell inflation, and spent 8 of its 10 minutes there.
export GPL_ROUTABILITY_DRIVEN = 0
export SKIP_REPORT_METRICS = 1

# The top's own chains: fifteen on clk and the last on ring_clk
export SCAN_CLK_CHAINS = 0 1 2 3 4 5 6 7 8 9 10 11 12 13 14
export SCAN_RING_CHAINS = 15
export SCAN_IN_BUFFER = BUFx4_ASAP7_75t_L
export SCAN_OUT_BUFFER = BUFx4_ASAP7_75t_L

# Stitch the chains by location, and put the buffers that placement adds on
# the supply nets
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/lib/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/lib/global_connect.tcl
