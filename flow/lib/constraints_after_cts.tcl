# Constraints read again after the tree

# The database's SDC names one register as the reference of each port budget.
# Reading the block's own constraints again counts the budgets from the mean
# arrival at each corner, as sign-off does.
set ::clock_tree_built 1
source $::env(BLOCK_SDC)
