# Channel widths between neighbouring tiles of each leg of the top
# tclsh scripts/check_channels.tcl amethyst_ni.def ni_tile.lef

# the specification's limit, in micrometres
set limit 12.0
set tile_master ni_tile
set legs {
    south {u_tile0 u_tile1 u_tile2 u_tile3 u_tile4}
    west  {u_tile5 u_tile6 u_tile7}
}

proc fail {text} {
    puts "channels: FAIL, $text"
    exit 1
}

proc slurp {path} {
    if {![file readable $path]} {
        fail "can't read $path"
    }
    set handle [open $path]
    set text [read $handle]
    close $handle
    return $text
}

if {[llength $argv] != 2} {
    fail "give the top's DEF and the tile's LEF"
}
lassign $argv def_path lef_path

# tile size
set lef [slurp $lef_path]
set start [string first "MACRO $tile_master\n" $lef]
if {$start < 0} {
    fail "$lef_path has no macro $tile_master"
}
set macro [string range $lef $start [string first "\nEND $tile_master" $lef $start]]
if {![regexp {\n\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;} $macro -> tile_width tile_height]} {
    fail "no SIZE for $tile_master in $lef_path"
}

# tile placements
set def [slurp $def_path]
if {![regexp {UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;} $def -> units]} {
    fail "no distance units in $def_path"
}
set start [string first "\nCOMPONENTS " $def]
set end [string first "\nEND COMPONENTS" $def]
if {$start < 0 || $end < $start} {
    fail "$def_path has no COMPONENTS section"
}
set tiles [dict create]
foreach statement [split [string range $def $start $end] ";"] {
    if {![regexp "^\\s*-\\s+(\\S+)\\s+$tile_master\\s" $statement -> name]} continue
    if {![regexp {\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)} $statement -> x y orientation]} {
        fail "$name is not placed in $def_path"
    }
    # A quarter turn swaps the outline's sides.
    if {$orientation in {N S FN FS}} {
        set width $tile_width
        set height $tile_height
    } else {
        set width $tile_height
        set height $tile_width
    }
    set left [expr {double($x) / $units}]
    set bottom [expr {double($y) / $units}]
    dict set tiles $name [list $left $bottom [expr {$left + $width}] [expr {$bottom + $height}]]
}
if {[dict size $tiles] != 8} {
    fail "[dict size $tiles] instances of $tile_master in $def_path, 8 expected"
}

# gaps along each leg, tiles in order of position
set failures 0
set checked 0
foreach {leg names} $legs {
    set boxes {}
    foreach name $names {
        if {![dict exists $tiles $name]} {
            fail "$name is missing from $def_path"
        }
        lappend boxes [concat [list $name] [dict get $tiles $name]]
    }
    if {$leg eq "south"} {
        set low 1
        set high 3
        set across_low 2
        set across_high 4
    } else {
        set low 2
        set high 4
        set across_low 1
        set across_high 3
    }
    set boxes [lsort -real -index $low $boxes]
    foreach first [lrange $boxes 0 end-1] second [lrange $boxes 1 end] {
        set overlap [expr {min([lindex $first $across_high], [lindex $second $across_high])
            - max([lindex $first $across_low], [lindex $second $across_low])}]
        set gap [expr {[lindex $second $low] - [lindex $first $high]}]
        set pair "[lindex $first 0] to [lindex $second 0]"
        incr checked
        if {$overlap <= 0} {
            puts "channels: $leg leg, $pair: the tiles do not face each other"
            incr failures
        } elseif {$gap < 0} {
            puts [format "channels: %s leg, %s: the tiles overlap by %.3f um" $leg $pair [expr {-$gap}]]
            incr failures
        } elseif {$gap > $limit} {
            puts [format "channels: %s leg, %s: %.3f um, above %.1f um" $leg $pair $gap $limit]
            incr failures
        } else {
            puts [format "channels: %s leg, %s: %.3f um" $leg $pair $gap]
        }
    }
}
if {$failures != 0} {
    fail "$failures of $checked channels between tiles fail"
}
puts "channels: PASS, every channel between tiles at most $limit um"
