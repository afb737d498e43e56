# Port budgets on the built tree

# Read the constraints again so that port delays count from the registers' mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
