# Scan links along the built tree, port budgets against it, then timing repair

source $::env(SCAN_ORDER_TCL)

# The SDC's port delays count from the mean clock arrival at the registers, which exists only
# once the tree is built, so the SDC is read again here before repair.
set ::clock_tree_built 1
source $::env(TILE_SDC_FILE)
estimate_parasitics -placement

repair_timing_helper -setup

# Power recovery, off unless the tile's configuration asks for it. Paths with setup above the
# margin are slowed by smaller cells and LVT cells on their RVT twins, before hold repair so that
# hold repair sees the slower paths. On the tile under the virus it gained nothing at sign-off.
if {$::env(POWER_RECOVERY_PERCENT) > 0} {
    repair_timing -recover_power $::env(POWER_RECOVERY_PERCENT) -setup_margin $::env(POWER_RECOVERY_MARGIN) -verbose
}

# The platform bars the HB delay cells with every other *xp* cell. Hold repair may use them,
# since both corners' libraries characterize them, and a long hold delay then takes one cell
# instead of a string of buffers.
unset_dont_use [get_lib_cells HB*]
repair_timing_helper -hold
set_dont_use [get_lib_cells HB*]
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns
