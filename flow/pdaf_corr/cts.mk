# Clock tree and repair settings

# Memory clock pins hang on the register tree 40 ps ahead of their flops at FF
export MEMORY_CLOCK_LEAD = 40
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/lib/pre_cts.tcl
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/lib/post_cts.tcl
export BLOCK_SDC = $(PROJECT_ROOT)/constraints/pdaf_corr.sdc
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L

# Port budgets count from the built tree, so repair runs in the hook, after
# the constraints are read again
export SKIP_CTS_REPAIR_TIMING = 1

# Flat timing reads hold inside a block 4 to 6 ps worse than the block alone
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 10
export MEMORY_CLOCK_BUFFER = BUFx6f_ASAP7_75t_L
