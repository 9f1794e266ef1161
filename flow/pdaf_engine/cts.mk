# Clock tree and repair settings

# The partitions hang on a fixed H trunk of their own, which the tree
# builder skips. After the tree, delay stages at the root of the trunk or of
# the top's tree bring the top's boundary registers to the partitions'
# registers (trunk arrival plus the latency in the partition's view).
# Memory clock pins then hang on the register tree 45 ps ahead of their
# flops at FF, 5 ps more than the routed ECO's target, as in the partition:
# the routed memory clocks come out later than the placement estimate has
# them, and the ECO can delay a memory that starts too early but cannot
# advance a late one.
export MEMORY_CLOCK_LEAD = 45
# Each memory settled in turn (flow/lib/post_cts.tcl): late ones lose a
# delay cell or move to an earlier tap, early ones get delay cells while each
# brings the lead nearer MEMORY_CLOCK_LEAD.
export MEMORY_CLOCK_SETTLE ?= 1
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/pdaf_engine/pre_cts.tcl
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/pdaf_engine/post_cts.tcl
# A register clock pin further than this from its leaf buffer moves to a
# nearer leaf of the same level, or gets a leaf of its own (far_sinks.tcl)
export FAR_SINK_UM = 60
export BLOCK_SDC = $(PROJECT_ROOT)/constraints/pdaf_engine.sdc
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L

# Leaf clusters of up to 10 sinks within 30 um, driven by BUFx12, so that a
# leaf can drive its flops within the clock path limit once the clock slew
# repair has sized it up. The tree's own wires get a buffer every 50 um, and
# a buffer that the clock slew repair moves toward its driver moves 20 um at
# a time (CLOCK_SLEW_BUFFER_SHIFT), which leaves its output wire short
# enough for its own loads.
# CTS_ARGS replaces the flow's own arguments, so they are repeated here.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {$(CTS_BUF_LIST)} \
  -sink_clustering_buffer BUFx12_ASAP7_75t_L -sink_clustering_size 10 -sink_clustering_max_diameter 30 \
  -distance_between_buffers 50

# Port budgets count from the built tree, so repair runs in the hook, after
# the constraints are read again
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 10
export MEMORY_CLOCK_BUFFER = BUFx6f_ASAP7_75t_L
export MEMORY_CLOCK_DELAY_CELL = BUFx2_ASAP7_75t_L

# Clock pins keep this much under the SDC's clock path limit at SS before
# routing, by larger drivers or a repeater at the pin, and the branches that
# the repair makes early go back to within the tolerance of the rest of the
# tree behind delay cells of the given kind, in each threshold voltage.
# The top keeps more than the partition, because its long BUFx24 nets to
# the leaf buffers in the strip below the partitions route slower at SS
# than the tree step's placement estimate.
export CLOCK_SLEW_MARGIN = 12
export CLOCK_SLEW_SKEW_TOLERANCE = 4
export CLOCK_SLEW_DELAY_CELL = BUFx2_ASAP7_75t_L
export CLOCK_SLEW_REPEATER = BUFx8_ASAP7_75t_L
export CLOCK_SLEW_MACRO_SHIFT = 20
export CLOCK_SLEW_BUFFER_SHIFT = 20
