# Scan links along the built tree, port budgets against it, then timing repair

source $::env(SCAN_ORDER_TCL)

# The SDC's port delays count from the mean clock arrival at the registers, which exists only once
# the tree is built, so the SDC is read again here before repair.
set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)
estimate_parasitics -placement

# Hold repair may use the HB delay cells, which the platform bars with every other *xp* cell.
repair_timing_helper -setup
unset_dont_use [get_lib_cells HB*]
repair_timing_helper -hold
set_dont_use [get_lib_cells HB*]

# Core inputs into the tiles
# A core input runs from its block pin straight to a tile pin, and its minimum input delay is 0.
# Where CORE_HOLD_MARGIN is above 0, these paths get buffers until they have that much hold slack
# here, and the buffers are kept out of later repairs, which would take them out again to win
# setup elsewhere. At 0 the flow's hold repair and the ECO place what the paths need.
set core_hold_margin $::env(CORE_HOLD_MARGIN)
set core_hold_buffers 0
if {$core_hold_margin > 0} {
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name == ni_tile" *] -filter "direction == input"] {
        if {![string match "core_req_*" [get_property $pin lib_pin_name]]} continue
        for {set pass 0} {$pass < 4} {incr pass} {
            set slack [get_property $pin slack_min]
            if {$slack eq "" || $slack >= $core_hold_margin} break
            insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list $pin] \
                -buffer_name core_hold_$core_hold_buffers -net_name core_hold_net_$core_hold_buffers
            incr core_hold_buffers
        }
    }
}
if {$core_hold_buffers > 0} {
    set_dont_touch [get_cells core_hold_*]
}
puts "Core input hold buffers: $core_hold_buffers"

detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_clock_skew -setup
report_clock_skew -hold
report_worst_slack -max
report_worst_slack -min
report_tns
