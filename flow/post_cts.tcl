# PORT BUDGETS AFTER THE TREE
# The SDC is read again once the tree exists, so every port delay is referred to the mean clock arrival at the registers.
set ::clock_tree_built 1
source $::env(DRU_SDC_FILE)

# REPAIR AND LEGALIZE
repair_timing_helper
detailed_placement
check_placement
global_connect
