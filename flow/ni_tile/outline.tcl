# Tile outline from the synthesized cells

# The outline is sized for the cells as they will stand after the scan swap and tap insertion,
# because the swap adds about a quarter to every flop after this point.
set utilization 0.58
set margin 1.08
set row_height 0.27
set site_width 0.054
set tap_width 0.108
set tap_distance 25.0

set block [ord::get_db_block]
set db [ord::get_db]
set to_um [expr {1.0 / [$block getDbUnitsPerMicron]}]

# cell area with the scan flops in place
set cell_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_([A-Z]+)$} $name -> size vt]} {
        set master [$db findMaster SDFH${size}_ASAP7_75t_$vt]
        incr flops
    }
    set cell_area [expr {$cell_area + [$master getWidth] * $to_um * [$master getHeight] * $to_um}]
}

# spare groups, counted with the cells
source [file join [file dirname [info script]] .. spare_group.tcl]
set group_area 0.0
foreach {kind name} $spare_group_cells {
    set master [$db findMaster $name]
    set group_area [expr {$group_area + [$master getWidth] * $to_um * [$master getHeight] * $to_um}]
}
lassign $::env(SPARE_GRID) spare_columns spare_rows
set spare_area [expr {$spare_columns * $spare_rows * $group_area}]
set cell_area [expr {$cell_area + $spare_area}]

# square core, taps included
set side [expr {sqrt($cell_area / $utilization)}]
for {set pass 0} {$pass < 3} {incr pass} {
    set rows [expr {int(ceil($side / $row_height))}]
    set taps [expr {$rows * (2 + int($side / $tap_distance))}]
    set tap_area [expr {$taps * $tap_width * $row_height}]
    set side [expr {sqrt(($cell_area + $tap_area) / $utilization)}]
}
set core_height [expr {ceil($side / $row_height) * $row_height}]
set core_width [expr {ceil($side / $site_width / 2) * 2 * $site_width}]

# The outline is frozen with the RTL (specification, RTL freeze), so a later netlist gets the same
# core as long as its cells and taps fit it within a point of the planned utilization.
set frozen_side 76.68
set rows [expr {int(round($frozen_side / $row_height))}]
set taps [expr {$rows * (2 + int($frozen_side / $tap_distance))}]
set tap_area [expr {$taps * $tap_width * $row_height}]
set frozen_utilization [expr {($cell_area + $tap_area) / ($frozen_side * $frozen_side)}]
if {$frozen_utilization > $utilization + 0.01} {
    error [format "outline.tcl: the cells need %.1f%% of the frozen core" [expr {100.0 * $frozen_utilization}]]
}
set core_height $frozen_side
set core_width $frozen_side
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
puts [format "Outline: %d cells, %d flops to swap, %.1f um2 of cells with %.1f of spares, %.1f of taps, core %.3f x %.3f um, die %.3f x %.3f um, %.1f%% utilization" \
    [llength [$block getInsts]] $flops $cell_area $spare_area $tap_area $core_width $core_height $die_width $die_height \
    [expr {100.0 * $frozen_utilization}]]
