# Scan links along the built tree, port budgets against it, then timing repair

source $::env(SCAN_ORDER_TCL)

# The SDC's port delays count from the mean clock arrival at the registers, which exists only
# once the tree is built, so the SDC is read again here before repair.
set ::clock_tree_built 1
source $::env(TILE_SDC_FILE)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns
