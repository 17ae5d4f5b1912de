# Port budgets against the built tree, then timing repair

# The SDC's port delays count from the mean clock arrival at the registers, which exists only once
# the tree is built, so the SDC is read again here before repair.
set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)
estimate_parasitics -placement

repair_timing_helper

# Core inputs into the tiles
# A core input runs from its block pin straight to a tile pin, and the tile's input registers sit
# about 100 ps deep in the tile's tree, so hold there rests on a short wire. The top's routed tree
# and the budgets' mean arrival still move after this stage by some 20 ps, more than the flow's
# margin, so these paths get a buffer until they have 45 ps of hold slack here. The west leg's
# tiles (placed MX) have their core pins on the block edge right beside them, and every one of
# their core inputs gets at least one buffer.
set core_hold_margin 45.0
set core_hold_buffers 0
foreach pin [get_pins -of_objects [get_cells u_tile*] -filter "direction == input"] {
    if {![string match "core_req_*" [get_property $pin lib_pin_name]]} continue
    set tile [[ord::get_db_block] findInst [get_property [get_property $pin instance] full_name]]
    set west_leg [expr {[$tile getOrient] eq "MX"}]
    for {set pass 0} {$pass < 4} {incr pass} {
        set slack [get_property $pin slack_min]
        if {!($west_leg && $pass == 0) && ($slack eq "" || $slack >= $core_hold_margin)} break
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list $pin] \
            -buffer_name core_hold_$core_hold_buffers -net_name core_hold_net_$core_hold_buffers
        incr core_hold_buffers
    }
}
# Later repairs would take them out again to win setup elsewhere.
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
