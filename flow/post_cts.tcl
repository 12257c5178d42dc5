# Port budgets count from the mean arrival at the registers, which exists
# only now that the tree is built, so the constraints are read again before
# timing repair.
set ::clock_tree_built 1
source $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
