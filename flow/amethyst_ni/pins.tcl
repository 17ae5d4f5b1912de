# Port pins: core ports beside their tiles, mesh, AXI, clock, reset and scan on the corner's west edge
source [file dirname [info script]]/outline.tcl
amethyst::outline
set block [ord::get_db_block]

set horizontal_layer M4
set vertical_layer M5
set horizontal_pitch 0.048
set vertical_pitch 0.048
set track_offset 0.012

proc amethyst::track {value pitch offset} {
    expr {$offset + round(($value - $offset) / $pitch) * $pitch}
}

# Bit positions of a tile's pins, keyed by the tile's port name: {x y}
proc amethyst::tile_pins {name} {
    set positions {}
    foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ne "SIGNAL"} continue
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            dict set positions [$mterm getName] [list [microns $x] [microns $y]]
        }
    }
    return $positions
}

# Spreads ports evenly on track between two points of one edge, in the order given.
proc amethyst::spread {ports layer side from to pitch offset} {
    set count [llength $ports]
    set step [expr {($to - $from) / double(max($count, 1))}]
    if {$step < 2 * $pitch} {
        error "amethyst_ni: $count pins do not fit between $from and $to um"
    }
    set position [expr {$from + $step / 2}]
    foreach port $ports {
        set along [track $position $pitch $offset]
        if {$side eq "south"} {
            place_pin -pin_name $port -layer $layer -location [list $along 0] -force_to_die_boundary
        } else {
            place_pin -pin_name $port -layer $layer -location [list 0 $along] -force_to_die_boundary
        }
        set position [expr {$position + $step}]
    }
}

# Top port name of a tile pin: core_req_addr[3] of tile 2 is core2_req_addr[3].
proc amethyst::core_port {index tile_pin} {
    regsub {^core_} $tile_pin "core${index}_" port
    return $port
}

# Core ports, in the order of the tile pins that they feed. A south tile's wires turn down the
# channel to its west and then run east under the tile, so its highest pin takes the westmost port
# and no two wires cross. A west tile's ports face its pins straight across the margin.
dict for {index origin} $amethyst::tile_origin {
    lassign $origin x y orientation
    set order {}
    dict for {tile_pin position} [amethyst::tile_pins u_tile$index] {
        if {[string match core_* $tile_pin]} {
            lappend order [list [amethyst::core_port $index $tile_pin] [lindex $position 1]]
        }
    }
    set ports [lmap entry [lsort -real -index 1 $order] {lindex $entry 0}]
    if {$index in $amethyst::south_tiles} {
        set from [expr {$x - $amethyst::channel + 1.0}]
        set to [expr {$x + $amethyst::tile_width - 1.0}]
        amethyst::spread [lreverse $ports] $vertical_layer south $from $to $vertical_pitch $track_offset
    } else {
        set from [expr {$y + 1.0}]
        set to [expr {$y + $amethyst::tile_height - 1.0}]
        amethyst::spread $ports $horizontal_layer west $from $to $horizontal_pitch $track_offset
    }
}

# Corner ports on the west edge, from the south: scan and reset, the clock root in the middle of
# the mesh ports, then AXI towards the west leg.
set corner_groups {
    {scan_* rst_n}
    {mesh_inj0_* mesh_ej0_*}
    {clk}
    {mesh_inj1_* mesh_ej1_*}
    {axi_* cfg_phase}
}
set corner_ports {}
foreach group $corner_groups {
    foreach pattern $group {
        set names {}
        foreach bterm [$block getBTerms] {
            if {[$bterm getSigType] ne "SIGNAL"} continue
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
            }
        }
        lappend corner_ports {*}[lsort -dictionary $names]
    }
}
amethyst::spread $corner_ports $horizontal_layer west 1.0 [expr {$amethyst::leg_height - 1.0}] $horizontal_pitch $track_offset

# every port has its place
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
        error "pins.tcl: port [$bterm getName] has no place"
    }
}

