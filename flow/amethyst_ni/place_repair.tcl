# Setup repair on the placement, ahead of the clock tree

# The stock place stage repairs only slew and load, which leaves the links to the far tiles and
# the reset to them on unrepeated wire. Hold waits for the clock tree.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
