# ECO 1 on the routed tile: the tracking table's next tags clear in reset

# The start database is release 1.1's final tile, copied in by make as 6_0_start.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc
set block [ord::get_db_block]

set and_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]

proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# next tag registers
# Each field bit is one flop named after its register; its data pin has a net of its own.
set flops {}
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {![regexp {^u_tracking_table\.next_tag\[(\d+)\]\[(\d+)\]} $name -> entry bit]} continue
    if {![[$inst getMaster] isSequential]} continue
    set data [$inst findITerm D]
    if {$data eq "NULL" || [$data getNet] eq "NULL"} {
        error "ECO: next tag flop $name has no connected D pin"
    }
    lassign [inst_center $inst] x y
    lappend flops [list $entry $bit $inst $x $y]
}
set expected [expr {32 * 5}]
if {[llength $flops] != $expected} {
    error "ECO: found [llength $flops] next tag flops, expected $expected"
}
puts "ECO: [llength $flops] next tag flops"

# reset tree
# Walk the buffers and inverters from the rst_n port and keep the nets of true polarity.
set port [$block findBTerm rst_n]
if {$port eq "NULL"} {
    error "ECO: no rst_n port"
}
set polarity [dict create [[$port getNet] getName] 0]
set front [list [$port getNet]]
while {[llength $front] > 0} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    set level [dict get $polarity [$net getName]]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|INV|HB)} $master kind]} continue
        set out [$inst findITerm Y]
        if {$out eq "NULL" || [$out getNet] eq "NULL"} continue
        set next [$out getNet]
        if {[dict exists $polarity [$next getName]]} continue
        dict set polarity [$next getName] [expr {$kind eq "INV" ? 1 - $level : $level}]
        lappend front $next
    }
}
set true_nets {}
dict for {name level} $polarity {
    if {$level == 0} {
        lappend true_nets [$block findNet $name]
    }
}
puts "ECO: reset tree of [dict size $polarity] nets, [llength $true_nets] of true polarity"

# Nets whose pins change: their wires are taken up and routed again.
set touched [dict create]
remove_fillers
global_route -start_incremental

# One buffer drives every gate. It stands at the flops' centre and takes the reset from the
# true-polarity net with a pin nearest to it.
set sum_x 0
set sum_y 0
foreach flop $flops {
    set sum_x [expr {$sum_x + [lindex $flop 3]}]
    set sum_y [expr {$sum_y + [lindex $flop 4]}]
}
set center_x [expr {$sum_x / [llength $flops]}]
set center_y [expr {$sum_y / [llength $flops]}]

# nearest reset net of true polarity, by its closest pin
set best ""
set best_distance 1e12
foreach net $true_nets {
    foreach iterm [$net getITerms] {
        lassign [inst_center [$iterm getInst]] x y
        set distance [expr {abs($x - $center_x) + abs($y - $center_y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
}

set buffer [odb::dbInst_create $block $buffer_master next_tag_reset_buffer]
set reset_net [odb::dbNet_create $block next_tag_reset]
[$buffer findITerm A] connect $best
[$buffer findITerm Y] connect $reset_net
$buffer setLocation [expr {int($center_x)}] [expr {int($center_y)}]
$buffer setPlacementStatus PLACED
dict set touched [$best getName] $best
puts [format "ECO: reset buffer at (%.3f, %.3f) um from reset net %s, %.3f um away" \
    [expr {$center_x / 1000.0}] [expr {$center_y / 1000.0}] [$best getName] [expr {$best_distance / 1000.0}]]

foreach flop $flops {
    lassign $flop entry bit inst x y
    set data [$inst findITerm D]
    set old [$data getNet]
    set gate [odb::dbInst_create $block $and_master next_tag_clear_${entry}_$bit]
    set new [odb::dbNet_create $block next_tag_data_${entry}_$bit]
    $data disconnect
    [$gate findITerm A] connect $old
    [$gate findITerm B] connect $reset_net
    [$gate findITerm Y] connect $new
    $data connect $new
    $gate setLocation [expr {int($x)}] [expr {int($y)}]
    $gate setPlacementStatus PLACED
    dict set touched [$old getName] $old
}
puts "ECO: [expr {[llength $flops] + 1}] cells added"

# Only the new cells move in legalization.
set locked {}
foreach inst [$block getInsts] {
    if {[string match next_tag_clear_* [$inst getName]] || [string equal next_tag_reset_buffer [$inst getName]]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

set rerouted 0
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
puts "ECO: [dict size $touched] existing nets with new pins, $rerouted wires taken up"
global_route -end_incremental

set route_args [list -output_drc $::env(REPORTS_DIR)/6_next_tag_eco_drc.rpt -verbose 1]
if {[info exists ::env(OR_SEED)]} {
    lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args
if {![design_is_routed]} {
    error "ECO: nets left unrouted"
}

# Rerouted nets can break the antenna rule again.
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
    repair_antennas
    detailed_route {*}$route_args
}

filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
