# PORT BUDGETS AFTER THE TREE
# Reading the SDC again with the tree built moves every port delay onto the register nearest the
# mean clock arrival. ORFS has unset SDC_FILE by now, so the path comes under its own name.
set ::clock_tree_built 1
source $::env(DALEA_FLOW_SDC)
estimate_parasitics -placement

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
