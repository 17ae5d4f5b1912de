# Tile pins: core port on the west edge, NoC, configuration, scan and clock on the north edge

# Ports by base name, in the order given and bit by bit.
proc ports_in_order {bases} {
    set names {}
    foreach base $bases {
        set group {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            set name [$bterm getName]
            set bit 0
            regexp {^(.*)\[([0-9]+)\]$} $name -> name bit
            if {$name eq $base} {
                lappend group [list $bit [$bterm getName]]
            }
        }
        if {![llength $group]} {
            error "pins.tcl: no port $base"
        }
        foreach entry [lsort -integer -index 0 $group] {
            lappend names [lindex $entry 1]
        }
    }
    return $names
}

# Spreads the pins evenly over a stretch of one edge, each on a track of its layer.
proc place_edge {names edge layer from to} {
    set block [ord::get_db_block]
    set to_um [expr {1.0 / [$block getDbUnitsPerMicron]}]
    set die [$block getDieArea]
    set pitch 0.048
    set offset 0.012
    set step [expr {($to - $from) / [llength $names]}]
    set index 0
    foreach name $names {
        set along [expr {$from + ($index + 0.5) * $step}]
        set along [expr {$offset + round(($along - $offset) / $pitch) * $pitch}]
        if {$edge eq "west"} {
            set location [list [expr {[$die xMin] * $to_um}] $along]
        } else {
            set location [list $along [expr {[$die yMax] * $to_um}]]
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

set block [ord::get_db_block]
set to_um [expr {1.0 / [$block getDbUnitsPerMicron]}]
set die [$block getDieArea]
set width [expr {[$die dx] * $to_um}]
set height [expr {[$die dy] * $to_um}]
set corner_keepout 2.0

# west edge, requests above responses, M4
set core_pins [ports_in_order {
    core_rsp_data core_rsp_status core_rsp_op core_rsp_tid core_rsp_valid
    core_req_ready
    core_req_data core_req_addr core_req_be core_req_op core_req_tid core_req_valid
}]
place_edge $core_pins west M4 $corner_keepout [expr {$height - $corner_keepout}]

# North edge, M5. The clock and the reset, which both reach every flop, sit in the middle with
# scan beside them, the injection link to the west (toward the corner for a tile placed R0) and
# the ejection link to the east.
set west_pins [ports_in_order {
    cfg_tile cfg_node cfg_interleave cfg_node_map cfg_error
    inj_valid inj_flit inj_credit scan_en scan_in
}]
set east_pins [ports_in_order {scan_out ej_valid ej_flit ej_credit}]
set middle [expr {$width / 2}]
place_edge $west_pins north M5 $corner_keepout [expr {$middle - 0.5}]
place_edge [ports_in_order {rst_n clk}] north M5 [expr {$middle - 0.5}] [expr {$middle + 0.5}]
place_edge $east_pins north M5 [expr {$middle + 0.5}] [expr {$width - $corner_keepout}]

# every port must have a place
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
        error "pins.tcl: port [$bterm getName] has no place"
    }
}
