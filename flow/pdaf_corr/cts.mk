# Clock tree and repair settings

# Memory clock pins hang on the register tree 45 ps ahead of their flops at
# FF, 5 ps more than the routed ECO's target. The memories' clock wires come
# out slower once routed than the placement estimate has them, and the ECO
# can delay a memory that starts too early but cannot advance a late one.
export MEMORY_CLOCK_LEAD = 45
# Each memory settled in turn (flow/lib/post_cts.tcl): the four memories
# share talkers and taps, so a late one moves to an earlier tap and an early
# one gets delay cells, one memory at a time.
export MEMORY_CLOCK_SETTLE = 1
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/lib/pre_cts.tcl
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/lib/post_cts.tcl
export BLOCK_SDC = $(PROJECT_ROOT)/constraints/pdaf_corr.sdc
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L

# Leaf clusters of up to 5 sinks within 25 um, driven by BUFx12, so that the
# register tree takes four H-tree levels and no leaf hangs far below its
# parent: the south port registers, load and core_reset_n then sit near the
# mean register at FF, which their hold and setup need.
# CTS_ARGS replaces the flow's own arguments, so they are repeated here.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {$(CTS_BUF_LIST)} \
  -sink_clustering_buffer BUFx12_ASAP7_75t_L -sink_clustering_size 5 -sink_clustering_max_diameter 25

# Port budgets count from the built tree, so repair runs in the hook, after
# the constraints are read again
export SKIP_CTS_REPAIR_TIMING = 1

# Flat timing reads hold inside a block 4 to 6 ps worse than the block alone
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 10
export MEMORY_CLOCK_BUFFER = BUFx6f_ASAP7_75t_L

# Hold delay on the scan inputs goes behind each pin's own buffer
export SCAN_IN_KEEP_PORT_NETS = 1
export MEMORY_CLOCK_DELAY_CELL = BUFx2_ASAP7_75t_L

# Clock pins keep this much under the SDC's clock path limit at SS before
# routing, by larger drivers or a repeater at the pin, and the branches that
# the repair makes early go back to within the tolerance of the rest of the
# tree behind delay cells of the given kind, in each threshold voltage
export CLOCK_SLEW_MARGIN = 5
export CLOCK_SLEW_SKEW_TOLERANCE = 4
export CLOCK_SLEW_DELAY_CELL = BUFx2_ASAP7_75t_L
export CLOCK_SLEW_REPEATER = BUFx8_ASAP7_75t_L
export CLOCK_SLEW_MACRO_SHIFT = 20
