# Spare cell groups, placed and fixed before global placement

# The flow sources hooks inside a procedure, so what the procedures below share is global.
global db tech_site blocked rows_by_y row_heights site_width spare_group_cells spare_lower_kinds lower_width upper_width

source [file join [file dirname [info script]] spare_group.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set tech_site [[lindex [$block getRows] 0] getSite]
set site_width [$tech_site getWidth]

# Rows too short for a group get a placement blockage between their fixed cells, so that no
# logic stands out of a group's reach there (the strip between the last tile of the south leg and
# the block's east edge).
set short_rows {}
foreach row [$block getRows] {
    if {[[$row getBBox] dx] < 3 * $dbu} { lappend short_rows $row }
}

# rows by height, each with its occupied site spans
set rows_by_y {}
foreach row [$block getRows] {
    dict lappend rows_by_y [[$row getBBox] yMin] $row
}
set row_heights [lsort -integer [dict keys $rows_by_y]]

set blocked {}
proc block_box {x0 y0 x1 y1} {
    global blocked rows_by_y row_heights
    set index [expr {max(0, [lsearch -sorted -integer -bisect $row_heights $y0])}]
    foreach y [lrange $row_heights $index end] {
        if {$y >= $y1} break
        foreach row [dict get $rows_by_y $y] {
            set box [$row getBBox]
            if {[$box yMax] <= $y0 || [$box xMin] >= $x1 || [$box xMax] <= $x0} continue
            dict lappend blocked $row [list $x0 $x1]
        }
    }
}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED FIXED COVER}} continue
    set box [$inst getBBox]
    block_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    block_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

foreach row $short_rows {
    set box [$row getBBox]
    set from [$box xMin]
    foreach span [lsort -integer -index 0 [expr {[dict exists $blocked $row] ? [dict get $blocked $row] : {}}]] {
        lassign $span x0 x1
        if {$x0 > $from} { odb::dbBlockage_create $block $from [$box yMin] $x0 [$box yMax] }
        set from [expr {max($from, $x1)}]
    }
    if {$from < [$box xMax]} { odb::dbBlockage_create $block $from [$box yMin] [$box xMax] [$box yMax] }
    set y [$box yMin]
    dict set rows_by_y $y [lsearch -all -inline -not -exact [dict get $rows_by_y $y] $row]
    if {![llength [dict get $rows_by_y $y]]} { dict unset rows_by_y $y }
}
set row_heights [lsort -integer [dict keys $rows_by_y]]

# start of the free span of a row nearest to x, or {} when none fits
proc free_start {row width x} {
    global blocked site_width
    set box [$row getBBox]
    set spans [lsort -integer -index 0 [expr {[dict exists $blocked $row] ? [dict get $blocked $row] : {}}]]
    set gaps {}
    set from [$box xMin]
    foreach span $spans {
        lassign $span x0 x1
        if {$x0 > $from} { lappend gaps [list $from $x0] }
        set from [expr {max($from, $x1)}]
    }
    if {$from < [$box xMax]} { lappend gaps [list $from [$box xMax]] }
    set origin [$box xMin]
    set best {}
    foreach gap $gaps {
        lassign $gap x0 x1
        set first [expr {$origin + int(ceil(double($x0 - $origin) / $site_width)) * $site_width}]
        set last [expr {$origin + int(floor(double($x1 - $width - $origin) / $site_width)) * $site_width}]
        if {$last < $first} continue
        set want [expr {$origin + int(round(double($x - $width / 2 - $origin) / $site_width)) * $site_width}]
        set start [expr {min(max($want, $first), $last)}]
        set miss [expr {abs($start + $width / 2 - $x)}]
        if {$best eq "" || $miss < [lindex $best 1]} { set best [list $start $miss] }
    }
    return $best
}

proc rows_at {y} {
    global rows_by_y
    return [expr {[dict exists $rows_by_y $y] ? [dict get $rows_by_y $y] : {}}]
}

proc span_width {kinds} {
    global spare_group_cells db
    set width 0
    foreach kind $kinds {
        incr width [[$db findMaster [dict get $spare_group_cells $kind]] getWidth]
    }
    return $width
}

set upper_kinds {}
foreach {kind master} $spare_group_cells {
    if {$kind ni $spare_lower_kinds} { lappend upper_kinds $kind }
}
set lower_width [span_width $spare_lower_kinds]
set upper_width [span_width $upper_kinds]

# the lower and upper row and start of a group near x y, or an error
proc group_sites {x y} {
    global row_heights lower_width upper_width tech_site
    set ranked [lsort -real -index 1 [lmap height [lrange $row_heights 0 end-1] {
        list $height [expr {abs($height - $y)}]
    }]]
    set best {}
    foreach entry [lrange $ranked 0 40] {
        set lower_y [lindex $entry 0]
        set index [lsearch -exact -integer $row_heights $lower_y]
        set upper_y [lindex $row_heights [expr {$index + 1}]]
        if {$upper_y - $lower_y != [$tech_site getHeight]} continue
        foreach lower [rows_at $lower_y] {
            set low [free_start $lower $lower_width $x]
            if {$low eq ""} continue
            foreach upper [rows_at $upper_y] {
                set high [free_start $upper $upper_width $x]
                if {$high eq ""} continue
                set miss [expr {[lindex $low 1] + [lindex $high 1] + abs($lower_y - $y)}]
                if {$best eq "" || $miss < [lindex $best 4]} {
                    set best [list $lower [lindex $low 0] $upper [lindex $high 0] $miss]
                }
            }
        }
    }
    if {$best eq ""} { error "spares.tcl: no room for a group near $x $y" }
    return $best
}

# planned centres: a grid over the core, or a cover of the rows
set core [$block getCoreArea]
if {[info exists ::env(SPARE_GRID)] && $::env(SPARE_GRID) ne ""} {
    lassign $::env(SPARE_GRID) columns rows
    set centres {}
    for {set j 0} {$j < $rows} {incr j} {
        for {set i 0} {$i < $columns} {incr i} {
            lappend centres [list \
                [expr {[$core xMin] + ($i + 0.5) * [$core dx] / $columns}] \
                [expr {[$core yMin] + ($j + 0.5) * [$core dy] / $rows}]]
        }
    }
} else {
    set rows_file [file join $::env(RESULTS_DIR) spare_rows.txt]
    set centres_file [file join $::env(RESULTS_DIR) spare_centres.txt]
    set handle [open $rows_file w]
    foreach row [$block getRows] {
        if {$row in $short_rows} continue
        set box [$row getBBox]
        puts $handle [format "%.3f %.3f %.3f %.3f" [expr {double([$box xMin]) / $dbu}] \
            [expr {double([$box yMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
    close $handle
    puts [exec python3 $::env(SPARE_SITES_SCRIPT) $rows_file --radius $::env(SPARE_RADIUS) --out $centres_file]
    set handle [open $centres_file]
    set centres [lmap line [split [string trim [read $handle]] \n] {
        lmap value $line { expr {round($value * $dbu)} }
    }]
    close $handle
}

# groups
# Every input is tied, the spare flop's clock and scan pins too: a flop on the tree cost the tile
# 111 clock buffers in its first trial, and the top's spread ones long scan links and their hold
# buffers. A change that uses the flop wires it to the nearest clock leaf.

set group 0
set worst_shift 0
foreach centre $centres {
    lassign $centre x y
    lassign [group_sites $x [expr {$y - [$tech_site getHeight]}]] lower lower_x upper upper_x
    set tie_net [odb::dbNet_create $block spare_${group}_low]
    set placed {}
    foreach {row start kinds} [list $lower $lower_x $spare_lower_kinds $upper $upper_x $upper_kinds] {
        set row_y [[$row getBBox] yMin]
        foreach kind $kinds {
            set master [$db findMaster [dict get $spare_group_cells $kind]]
            set inst [odb::dbInst_create $block $master spare_${group}_$kind]
            $inst setOrient [$row getOrient]
            $inst setLocation $start $row_y
            $inst setPlacementStatus LOCKED
            incr start [$master getWidth]
            lappend placed $inst
        }
        dict lappend blocked $row [list [expr {$start - [span_width $kinds]}] $start]
    }

    foreach inst $placed {
        set kind [lindex [split [$inst getName] _] end]
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            set pin [[$iterm getMTerm] getName]
            switch -- $kind {
                tie  { if {$pin eq "L"} { $iterm connect $tie_net } }
                default { if {[$iterm isInputSignal]} { $iterm connect $tie_net } }
            }
        }
        if {$kind ne "flop"} { $inst setDoNotTouch 1 }
    }
    $tie_net setDoNotTouch 1

    set x0 [tcl::mathfunc::min {*}[lmap inst $placed { [$inst getBBox] xMin }]]
    set x1 [tcl::mathfunc::max {*}[lmap inst $placed { [$inst getBBox] xMax }]]
    set y0 [tcl::mathfunc::min {*}[lmap inst $placed { [$inst getBBox] yMin }]]
    set y1 [tcl::mathfunc::max {*}[lmap inst $placed { [$inst getBBox] yMax }]]
    set shift [expr {abs(($x0 + $x1) / 2 - $x) + abs(($y0 + $y1) / 2 - $y)}]
    if {$shift > 1.8 * $dbu} {
        error [format "spares.tcl: group %d lies %.2f um from its centre, beyond the cover's 1.8 um" \
            $group [expr {double($shift) / $dbu}]]
    }
    set worst_shift [expr {max($worst_shift, $shift)}]
    incr group
}

global_connect
puts [format "Spares: %d groups of %d cells, centres moved up to %.2f um to free sites, %d short rows blocked" \
    $group [expr {[llength $spare_group_cells] / 2}] [expr {double($worst_shift) / $dbu}] [llength $short_rows]]
