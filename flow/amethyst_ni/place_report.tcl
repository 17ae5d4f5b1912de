# Figures of the placed top: cells, utilization, tile channels, slack

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source [file dirname [info script]]/outline.tcl
set block [ord::get_db_block]

# cells of the top's own, apart from taps and end caps
set cells 0
set taps 0
set cell_area 0
set macro_area 0
set tiles {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[amethyst::microns [$master getWidth]] * [amethyst::microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend tiles $inst
    } elseif {[string match TAPCELL* [$master getName]]} {
        incr taps
        set cell_area [expr {$cell_area + $area}]
    } else {
        incr cells
        set cell_area [expr {$cell_area + $area}]
    }
}

# the L's area from its corners
set points [[$block getDieAreaPolygon] getPoints]
set outline_area 0
foreach point $points next [concat [lrange $points 1 end] [lrange $points 0 0]] {
    lassign $point x0 y0
    lassign $next x1 y1
    set outline_area [expr {$outline_area + $x0 * double($y1) - $x1 * double($y0)}]
}
set outline_area [expr {abs($outline_area) / 2 / pow([$block getDbUnitsPerMicron], 2)}]

puts [format "Placement: %d cells of the top's own and %d taps, %.0f um2 of cells, %.0f um2 of tiles, outline %.0f um2, utilization %.1f%%" \
    $cells $taps $cell_area $macro_area $outline_area [expr {100.0 * ($cell_area + $macro_area) / $outline_area}]]
puts [format "Placement: utilization outside the tiles %.1f%%" [expr {100.0 * $cell_area / ($outline_area - $macro_area)}]]

# tiles and the channels between them and the corner
set gaps {}
foreach inst $tiles {
    set box [$inst getBBox]
    puts [format "Tile %s %s at (%.3f, %.3f) to (%.3f, %.3f)" [$inst getName] [$inst getOrient] \
        [amethyst::microns [$box xMin]] [amethyst::microns [$box yMin]] [amethyst::microns [$box xMax]] [amethyst::microns [$box yMax]]]
}
foreach inst $tiles {
    set box [$inst getBBox]
    set nearest_x {}
    set nearest_y {}
    foreach other $tiles {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        set overlap_y [expr {min([$box yMax], [$other_box yMax]) - max([$box yMin], [$other_box yMin])}]
        set overlap_x [expr {min([$box xMax], [$other_box xMax]) - max([$box xMin], [$other_box xMin])}]
        if {$overlap_y > 0 && [$other_box xMin] >= [$box xMax]} {
            lappend nearest_x [expr {[$other_box xMin] - [$box xMax]}]
        }
        if {$overlap_x > 0 && [$other_box yMin] >= [$box yMax]} {
            lappend nearest_y [expr {[$other_box yMin] - [$box yMax]}]
        }
    }
    foreach list [list $nearest_x $nearest_y] {
        if {[llength $list]} {
            set gap [amethyst::microns [tcl::mathfunc::min {*}$list]]
            lappend gaps $gap
            puts [format "Channel beside %s: %.3f um" [$inst getName] $gap]
        }
    }
}
puts [format "Placement: widest channel between tiles %.3f um" [tcl::mathfunc::max {*}$gaps]]

# slack
estimate_parasitics -placement
foreach corner {WC BC} {
    puts [format "Placement: corner %s worst setup slack %.1f ps, total negative %.1f ps" $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner]]
}
report_checks -path_delay max -group_path_count 5 -format end

# A trial global route shows whether the links find their tracks, mainly in the corridor and
# beside the west leg. It is not kept.
source $::env(PLATFORM_DIR)/fastroute.tcl
set congestion_file $::env(REPORTS_DIR)/place_congestion.rpt
global_route -congestion_report_file $congestion_file -allow_congestion
set overflow 0
set handle [open $congestion_file]
foreach line [split [read $handle] \n] {
    if {[regexp {congestion:([0-9]+)} $line -> amount]} {
        incr overflow $amount
    }
}
close $handle
puts "Placement: trial global route overflow $overflow tracks"
