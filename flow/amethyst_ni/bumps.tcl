# Bumps: a 50 um grid at 12 um from the origin, VDD and VSS in a checkerboard, only where the
# 20 um pad lies wholly inside the die. Each bump feeds the M9 straps of its net under its pad,
# and these points are written out as sign-off's power sources.
source [file dirname [info script]]/outline.tcl
amethyst::outline
set block [ord::get_db_block]
set pitch 50.0
set offset 12.0
set pad 20.0

# M9 straps of each net, as {x_min x_max y_min y_max} in um
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "bumps.tcl: there is no net $net_name"
    }
    set straps($net_name) {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            lappend straps($net_name) [list [amethyst::microns [$box xMin]] [amethyst::microns [$box xMax]] \
                [amethyst::microns [$box yMin]] [amethyst::microns [$box yMax]]]
        }
    }
    if {![llength $straps($net_name)]} {
        error "bumps.tcl: $net_name has no M9 straps"
    }
}

set sources(VDD) {}
set sources(VSS) {}
set count(VDD) 0
set count(VSS) 0
for {set column 0} {$offset + $column * $pitch < $amethyst::die_width} {incr column} {
    for {set row 0} {$offset + $row * $pitch < $amethyst::die_height} {incr row} {
        set x [expr {$offset + $column * $pitch}]
        set y [expr {$offset + $row * $pitch}]
        set half [expr {$pad / 2}]
        if {![amethyst::inside [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]} continue
        set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
        set points 0
        foreach strap $straps($net) {
            lassign $strap x_min x_max y_min y_max
            if {$x_min >= $x - $half && $x_max <= $x + $half && $y_min <= $y && $y_max >= $y} {
                lappend sources($net) [format {["M9", %.3f, %.3f]} [expr {($x_min + $x_max) / 2}] $y]
                incr points
            }
        }
        if {!$points} {
            error "bumps.tcl: no $net strap under the bump at ($x, $y)"
        }
        incr count($net)
        puts [format "Bump %s at (%.0f, %.0f), %d strap points" $net $x $y $points]
    }
}

set file [open $::env(RESULTS_DIR)/power_sources.toml w]
puts $file "\[power\]"
foreach net_name {VDD VSS} {
    puts $file "sources.$net_name = \[[join $sources($net_name) {, }]\]"
}
close $file
puts "Bumps: $count(VDD) VDD and $count(VSS) VSS"
