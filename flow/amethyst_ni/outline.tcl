# Geometry of the L, derived from the tile's abstract (um)

# The channels stay below the 12 um limit after place_macro puts the tiles on track.
namespace eval amethyst {
    variable port_margin 8.0
    variable edge_margin 4.0
    variable link_margin 10.0
    variable channel 11.5
    variable corridor 40.0
    variable site_width 0.054
    variable row_height 0.270
    variable notch_margin 0.27
    variable south_tiles {0 1 2 3 4}
    variable west_tiles {5 6 7}
}

proc amethyst::up {value step} {
    expr {ceil($value / $step - 1e-6) * $step}
}

proc amethyst::down {value step} {
    expr {floor($value / $step + 1e-6) * $step}
}

proc amethyst::microns {dbu} {
    expr {$dbu / double([[ord::get_db_tech] getDbUnitsPerMicron])}
}

# Bumps sit at 12 um plus multiples of 50 um, and a 20 um pad must lie wholly inside the die,
# whose inner edges stand notch_margin beyond the core's.
proc amethyst::bump_fit {size step} {
    variable notch_margin
    set edge [expr {$size + $notch_margin}]
    set reach [expr {ceil(($edge - 22.0) / 50.0) * 50.0 + 22.0}]
    if {$reach - $edge < 2.0} {
        return [up [expr {$reach - $notch_margin}] $step]
    }
    return $size
}

# Fills the namespace with the tile size, the leg sizes, the die and the tile origins.
proc amethyst::outline {} {
    variable port_margin
    variable edge_margin
    variable link_margin
    variable channel
    variable corridor
    variable site_width
    variable row_height
    variable south_tiles
    variable west_tiles
    variable tile_width
    variable tile_height
    variable leg_width
    variable leg_height
    variable die_width
    variable die_height
    variable tile_origin

    set master [[ord::get_db] findMaster ni_tile]
    if {$master eq "NULL"} {
        error "amethyst_ni: no abstract of ni_tile is loaded"
    }
    set tile_width [microns [$master getWidth]]
    set tile_height [microns [$master getHeight]]

    # The corner is as wide as the west leg and as tall as the south leg. A leg grows by up to
    # 2 um where that lets it hold one more row or column of bumps. The west leg's tiles stand
    # link_margin off the notch, since M7 over them cannot carry all the links of tiles 6 and 7.
    set leg_width [bump_fit [up [expr {$port_margin + $tile_width + $link_margin}] $site_width] $site_width]
    set leg_height [bump_fit [up [expr {$port_margin + $tile_height + $corridor}] $row_height] $row_height]
    set step_x [down [expr {$tile_width + $channel}] $site_width]
    set step_y [down [expr {$tile_height + $channel}] $row_height]

    set tile_origin {}
    set x [up [expr {$leg_width + $channel}] $site_width]
    foreach index $south_tiles {
        dict set tile_origin $index [list $x [up $port_margin $row_height] R0]
        set x [expr {$x + $step_x}]
    }
    set y [up [expr {$leg_height + $channel}] $row_height]
    foreach index $west_tiles {
        dict set tile_origin $index [list [up $port_margin $site_width] $y MX]
        set y [expr {$y + $step_y}]
    }
    set die_width [up [expr {$x - $step_x + $tile_width + $edge_margin}] $site_width]
    set die_height [up [expr {$y - $step_y + $tile_height + $edge_margin}] $row_height]
}

# Corners of the L, counter-clockwise from the origin, as x y pairs; the inner edges move out by margin.
proc amethyst::polygon {{margin 0}} {
    variable leg_width
    variable leg_height
    variable die_width
    variable die_height
    set x [expr {$leg_width + $margin}]
    set y [expr {$leg_height + $margin}]
    list 0 0 $die_width 0 $die_width $y $x $y $x $die_height 0 $die_height
}

# Whether a box lies wholly inside the die.
proc amethyst::inside {x0 y0 x1 y1} {
    variable leg_width
    variable leg_height
    variable die_width
    variable die_height
    variable notch_margin
    set in_south [expr {$x0 >= 0 && $y0 >= 0 && $x1 <= $die_width && $y1 <= $leg_height + $notch_margin}]
    set in_west [expr {$x0 >= 0 && $y0 >= 0 && $x1 <= $leg_width + $notch_margin && $y1 <= $die_height}]
    expr {$in_south || $in_west}
}
