# Top clock balance, memory taps and repair

source $::env(PROJECT_ROOT)/flow/pdaf_engine/far_sinks.tcl

# Register pins on the tree's own nets move to a leaf below, and the clock
# path slew repair goes ahead of the balance, which then measures
# the repaired tree; the repair keeps the branches that it changes as
# balanced as the tree builder left them
source $::env(PROJECT_ROOT)/flow/lib/clock_slew.tcl
clock_branch_sinks
estimate_parasitics -placement
repair_clock_slew [expr {[clock_slew_limit] - $::env(CLOCK_SLEW_MARGIN)}] $::env(CLOCK_SLEW_REPEATER) clock_slew_repeater

source $::env(PROJECT_ROOT)/flow/pdaf_engine/clock_balance.tcl
source $::env(PROJECT_ROOT)/flow/lib/post_cts.tcl
