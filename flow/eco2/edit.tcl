# Netlist edits of ECO 2 on a routed database, in metal only
#
# Every edit moves a pin from one net to another. A cell that the edit names is checked against
# its master first, and a spare cell is taken only while each of its inputs is still on its
# group's tie net. Nets whose pins change are collected in eco2_touched, to be routed again.

set ::eco2_touched [dict create]
set ::eco2_cut [dict create]
set ::eco2_spares {}

# Bus bits in register names are escaped in the database.
proc eco2_find {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    return $inst
}

proc eco2_inst {name master} {
    set inst [eco2_find $name]
    if {$inst eq "NULL"} {
        error "ECO 2: no instance $name"
    }
    if {[[$inst getMaster] getName] ne $master} {
        error "ECO 2: $name is [[$inst getMaster] getName], the plan has $master"
    }
    return $inst
}

proc eco2_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "ECO 2: [$inst getName]/$pin is not connected"
    }
    return [$iterm getNet]
}

# The register's inverted output, which the flops of this library drive
proc eco2_flop_net {name} {
    set inst [eco2_find $name]
    if {$inst eq "NULL" || ![[$inst getMaster] isSequential]} {
        error "ECO 2: no register $name"
    }
    return [eco2_net $inst QN]
}

proc eco2_spare {group kind} {
    set block [ord::get_db_block]
    set inst [$block findInst spare_${group}_$kind]
    if {$inst eq "NULL"} {
        error "ECO 2: no spare cell spare_${group}_$kind"
    }
    set tie [$block findNet spare_${group}_low]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[$iterm getNet] ne $tie} {
            error "ECO 2: spare_${group}_$kind/[[$iterm getMTerm] getName] is not on spare_${group}_low"
        }
    }
    # The spares are dont_touch so that no repair takes them. They get it back once wired.
    $inst setDoNotTouch 0
    lappend ::eco2_spares $inst
    return $inst
}

# The tie nets are dont_touch as well, for the time of each edit.
set ::eco2_kept_nets [dict create]

proc eco2_open_net {net} {
    if {[$net isDoNotTouch]} {
        $net setDoNotTouch 0
        dict set ::eco2_kept_nets [$net getName] $net
    }
}

proc eco2_keep_spares {} {
    foreach inst $::eco2_spares {
        $inst setDoNotTouch 1
    }
    foreach net [dict values $::eco2_kept_nets] {
        $net setDoNotTouch 1
    }
}

proc eco2_touch {net} {
    dict set ::eco2_touched [$net getName] $net
}

proc eco2_connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        eco2_touch $old
        dict set ::eco2_cut [$old getName] $old
        eco2_open_net $old
        $iterm disconnect
    }
    eco2_open_net $net
    $iterm connect $net
    eco2_touch $net
}

# A spare cell's output net, made on first use
proc eco2_output {inst pin name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        error "ECO 2: net $name exists already"
    }
    set net [odb::dbNet_create $block $name]
    [$inst findITerm $pin] connect $net
    eco2_touch $net
    return $net
}

proc eco2_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

# Each used spare cell with its place, and for each pin its net and the Manhattan distance from
# the cell's centre to the net's driver (inputs) or farthest load (the output), for the record
proc eco2_report {} {
    foreach inst $::eco2_spares {
        lassign [eco2_center $inst] x y
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            set far 0.0
            foreach other [$net getITerms] {
                if {[$other getInst] eq $inst} continue
                if {[$iterm isInputSignal] && ![$other isOutputSignal]} continue
                lassign [eco2_center [$other getInst]] ox oy
                set far [expr {max($far, abs($ox - $x) + abs($oy - $y))}]
            }
            lappend pins [format "%s=%s(%.1f)" [[$iterm getMTerm] getName] [$net getName] $far]
        }
        puts [format "ECO 2 spare: %s %s at (%.2f, %.2f) %s" [$inst getName] [[$inst getMaster] getName] $x $y [join $pins " "]]
    }
}

# Highest routing level of a net's wires, 0 without wires
proc eco2_top_level {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    set level 0
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL"} {
            set level [expr {max($level, [$layer getRoutingLevel])}]
        }
    }
    return $level
}

# Route the touched nets on the layers below the frozen ones. A net that lost a pin loses its
# wires, which still reach that pin. A net that only gained pins keeps them, and the router adds
# the branches from them, so that its wires on the frozen layers stay where they are.
proc eco2_route {layers report} {
    set nets [dict values $::eco2_touched]
    # A net with wires above the range that lost a pin keeps them as well. Its old branch now
    # ends on another net's pin, and the router mends that short locally, not the whole net.
    set top [[[ord::get_db_tech] findLayer [lindex [split $layers -] 1]] getRoutingLevel]
    set taken 0
    foreach net [dict values $::eco2_cut] {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        if {[eco2_top_level $net] > $top} {
            puts "ECO 2: [$net getName] lost a pin and keeps its wires for the router to mend"
            continue
        }
        odb::dbWire_destroy $wire
        incr taken
    }

    # A layer range on a net that keeps wires above it would have the router take those up, so
    # such a net is left free and named.
    set held {}
    foreach net $nets {
        if {[eco2_top_level $net] > $top} {
            puts "ECO 2: [$net getName] keeps wires above [lindex [split $layers -] 1] and is not held to $layers"
        } else {
            lappend held $net
        }
    }
    set_net_routing -layers $layers $held
    puts "ECO 2: [llength $nets] nets touched, [dict size $::eco2_cut] of them lost a pin, $taken wires taken up, [llength $held] held to $layers"
    global_route -end_incremental

    set route_args [list -output_drc $report -verbose 1 -bridge_antennas]
    if {[info exists ::env(OR_SEED)]} {
        lappend route_args -or_seed $::env(OR_SEED)
    }
    detailed_route {*}$route_args
    if {![design_is_routed]} {
        error "ECO 2: nets left unrouted"
    }
    set faults [check_wiring]
    if {$faults > 0} {
        error "ECO 2: $faults wiring faults after the route"
    }
    set antennas [check_antennas]
    if {$antennas > 0} {
        error "ECO 2: $antennas antenna violations after the route"
    }
}
