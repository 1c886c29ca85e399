# Timing repair after the clock tree
# The budgets count from the mean clock arrival, which exists only once the
# tree is built, so the SDC is read again before repair.
set ::clock_tree_built 1
source $::env(MASTER_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
