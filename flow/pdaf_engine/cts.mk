# Clock tree and repair settings

# Memory clock pins hang on the register tree 40 ps ahead of their flops at
# FF. The partitions stay with the tree builder, which starts them early by
# the insertion delay in their timing views.
export MEMORY_CLOCK_LEAD = 40
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/lib/pre_cts.tcl
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/lib/post_cts.tcl
export BLOCK_SDC = $(PROJECT_ROOT)/constraints/pdaf_engine.sdc
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L

# Port budgets count from the built tree, so repair runs in the hook, after
# the constraints are read again
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 10
export MEMORY_CLOCK_BUFFER = BUFx6f_ASAP7_75t_L
