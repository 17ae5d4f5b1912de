# ECO on the finished, routed database

# We time the routed level on its extracted wires, one SPEF for each corner, repair what misses
# the margins below by sizing and buffering, and route only what moved. With nothing to repair the
# database stays as it is. ECO_STATUS receives "unchanged" or "changed" for make.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# A level that misses a margin is repaired to 2 ps beyond it, so that the next run of the stage on
# the repaired database finds nothing to do.
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
set headroom 2.0
set slew_margin 30
set status_file $::env(ECO_STATUS)
file delete $status_file

# findings
proc eco_findings {} {
    set setup [sta::worst_slack_cmd max]
    set hold [sta::worst_slack_cmd min]
    set slew [sta::max_slew_violation_count]
    set capacitance [sta::max_capacitance_violation_count]
    set fanout [sta::max_fanout_violation_count]
    return [list [sta::time_sta_ui $setup] [sta::time_sta_ui $hold] $slew $capacitance $fanout]
}

proc eco_report {label} {
    lassign [eco_findings] setup hold slew capacitance fanout
    puts [format "ECO %s: setup %.1f ps, hold %.1f ps, slew %d, capacitance %d, fanout %d, instances %d" \
        $label $setup $hold $slew $capacitance $fanout [llength [[ord::get_db_block] getInsts]]]
    report_tns
}

# A level may add clock checks of its own through ECO_CLOCK_TCL, which defines eco_clock_misses
# and eco_clock_repair.
set clock_misses 0
if {[info exists ::env(ECO_CLOCK_TCL)] && $::env(ECO_CLOCK_TCL) ne ""} {
    source $::env(ECO_CLOCK_TCL)
    set clock_misses [eco_clock_misses]
}

eco_report before
lassign [eco_findings] setup hold slew capacitance fanout
if {$setup >= $setup_margin && $hold >= $hold_margin && $slew == 0 && $capacitance == 0 && $fanout == 0
        && $clock_misses == 0} {
    puts "ECO: nothing to repair (setup margin $setup_margin ps, hold margin $hold_margin ps)"
    set handle [open $status_file w]
    puts $handle unchanged
    close $handle
    exit
}

# placement before the repair
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# repair on the extracted wires
remove_fillers
global_route -start_incremental
if {$clock_misses > 0} {
    eco_clock_repair
}
repair_design -verbose
repair_timing -setup -setup_margin [expr {$setup_margin + $headroom}] -verbose

# The kit's delay cells drive weakly, and on the top's long link wires they broke the slew limit
# at the slow corner, which this session's slew count does not see (it read none where the slow
# corner alone reads 424 ps against 320). The stage's hold repair therefore takes buffers only,
# and slew is mended to 30% below the limit behind it.
set_dont_use [get_lib_cells HB*]
repair_timing -hold -setup_margin 0 -hold_margin [expr {$hold_margin + $headroom}] -verbose
repair_design -slew_margin $slew_margin -verbose
repair_timing -hold -setup_margin 0 -hold_margin [expr {$hold_margin + $headroom}] -verbose

# Only new and resized cells move in legalization. Every other cell, the clock tree's among them,
# keeps its place and its wires.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires of every net at a new, resized or moved cell are taken up, so that the router connects
# them again from their new pins rather than from stale pin shapes.
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set touched [$net getName] $net
    }
}
set rerouted 0
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
puts "ECO: [dict size $touched] nets at changed cells, $rerouted wires taken up"
global_route -end_incremental

set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1]
if {[info exists ::env(OR_SEED)]} {
    lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args
if {![design_is_routed]} {
    error "ECO: nets left unrouted"
}

filler_placement $::env(FILL_CELLS)
global_connect

# Timing after the repair is on estimated wires, which read some ps worse than extracted ones; the
# final report extracts the layout again.
estimate_parasitics -global_routing
eco_report "after, estimated"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
set handle [open $status_file w]
puts $handle changed
close $handle
