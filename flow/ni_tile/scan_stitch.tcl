# Four scan chains, stitched by location after global placement

# The flops are cut into four stripes of equal count from west to east, and each stripe into an
# even number of columns about 3 um wide. Chain N snakes down and up the columns of stripe N, so
# that it starts and ends near the north edge where scan_in[N] and scan_out[N] sit. SDFH has only
# QN, so every link inverts.
set chains 4
set column_width 3.0
set block [ord::get_db_block]
set db [ord::get_db]

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        set box [$inst getBBox]
        lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}
if {[llength $flops] < $chains} {
    error "scan_stitch.tcl: [llength $flops] scan flops"
}
set flops [lsort -integer -index 1 $flops]

# Returns the net on an output pin, making one if the pin has none.
proc output_net {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# A BUFx2 at a port's pin, between the port's net and the chain.
proc port_buffer {port_name name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port_name]
    set box [$bterm getBBox]
    set core [$block getCoreArea]
    set x [expr {max([$core xMin], min([$core xMax] - 2000, [$box xMin]))}]
    set y [expr {max([$core yMin], min([$core yMax] - 500, [$box yMin]))}]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
set total [llength $flops]
for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last [expr {($chain + 1) * $total / $chains - 1}]
    set stripe [lrange $flops $first $last]
    set width [expr {([lindex $stripe end 1] - [lindex $stripe 0 1]) / double([$block getDbUnitsPerMicron])}]
    set columns [expr {2 * max(1, round($width / $column_width / 2))}]
    set order {}
    for {set column 0} {$column < $columns} {incr column} {
        set from [expr {$column * [llength $stripe] / $columns}]
        set to [expr {($column + 1) * [llength $stripe] / $columns - 1}]
        set direction [expr {$column % 2 ? "-increasing" : "-decreasing"}]
        lappend order {*}[lsort -integer $direction -index 2 [lrange $stripe $from $to]]
    }

    # scan_in[N] through its buffer to the first flop
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set in_net [$in_port getNet]
    if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $in_port connect $in_net
    }
    set in_buffer [port_buffer "scan_in\[$chain\]" "scan_in_buffer_$chain"]
    [$in_buffer findITerm A] connect $in_net
    set link [odb::dbNet_create $block "scan_chain_${chain}_in"]
    [$in_buffer findITerm Y] connect $link

    foreach entry $order {
        set inst [lindex $entry 0]
        [$inst findITerm SI] connect $link
        set link [output_net [$inst findITerm QN] "[$inst getName]_scan"]
        puts $report "$chain [$inst getName]"
    }

    # last flop through a buffer to scan_out[N], in place of the RTL's tie-off
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set out_net [$out_port getNet]
    if {$out_net eq "NULL"} {
        set out_net [odb::dbNet_create $block "scan_out\[$chain\]"]
        $out_port connect $out_net
    }
    foreach iterm [$out_net getITerms] {
        set tie [$iterm getInst]
        $iterm disconnect
        if {[llength [lsearch -all -inline -not [lmap other [$tie getITerms] { $other getNet }] NULL]] <= 2} {
            odb::dbInst_destroy $tie
        }
    }
    set out_buffer [port_buffer "scan_out\[$chain\]" "scan_out_buffer_$chain"]
    [$out_buffer findITerm A] connect $link
    [$out_buffer findITerm Y] connect $out_net
    puts "Scan chain $chain: [llength $order] flops"
}
close $report
global_connect
