# Clock tree and repair settings

# Memory clock pins hang on the register tree 40 ps ahead of their flops at FF
export MEMORY_CLOCK_LEAD = 40
# Each memory settled in turn (flow/lib/post_cts.tcl), as at the top. With
# all four moved together and the best try of each restored, the four share
# talkers and taps, so a memory could end later than any of its own tries:
# on the RTL of commit e20a527, g_memory[1] tried 36.7, 23.7, 59.9 and
# 27.6 ps and kept 23.1 ps, late of the 30 to 50 ps window, which no delay
# cell mends. Settled, a late memory moves to an earlier tap.
export MEMORY_CLOCK_SETTLE = 1
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/lib/pre_cts.tcl
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/lib/post_cts.tcl
export BLOCK_SDC = $(PROJECT_ROOT)/constraints/pdaf_corr.sdc
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L

# Leaf clusters are sized by the sink buffer's load limit. With BUFx8 they
# held about 7 flops, 99 clusters shared the 8 branch nets of the H-tree, and
# the k-means split put up to 21 leaf buffers over 50 um on one of them,
# whose slow edge clocked the port registers below it last. BUFx12 leaves
# hold about 10, and 77 clusters leave that branch 18 and the others fewer.
#
# With clusters of up to 10 sinks and 50 um, the register tree's 80 leaves
# took three H-tree levels, and the last level's buffers sat at the second
# level's branch points, about 43 um above the south edge. The leaves of the
# south port registers then hung up to 52 um below their parent (run 21:
# 23.9 ps of wire at FF and an edge of 76 ps at the leaf), which clocked
# load and core_reset_n 19 ps after the mean register at FF and left them
# -9.5 and -7.7 ps of hold after routing, with too little setup at SS for a
# delay cell. Clusters of up to 5 sinks and 25 um give 158 leaves and a
# fourth level. By the tree step's own estimate on run 21's placement, the
# port registers then lie -13 to +21 ps from the mean at FF (before: -13 to
# +27), load +6.9 ps (before: +19.0); at global route hold is +1.2 ps and
# setup +10.1 ps (before: -10.8 and +6.7). The cost: 910 clock buffers
# against 603, and the flops' spread at SS 98.1 ps against 81.5 (run 22).
# Clusters of 8 and 30 um gave three levels again and load at +30.1 ps.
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
# routing, by larger drivers or a repeater at the pin
export CLOCK_SLEW_MARGIN = 5
export CLOCK_SLEW_REPEATER = BUFx8_ASAP7_75t_L
export CLOCK_SLEW_MACRO_SHIFT = 20
