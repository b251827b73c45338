# PORT BUDGETS AFTER THE TREE
# The budgets count from the mean clock arrival at the registers, which is known only now
set ::clock_tree_built 1
read_sdc $::env(CHAN_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
