# Sixteen scan chains through the top's flops and the tiles' own chains, stitched by location

# The top's flops are walked in rows 10 um tall, west to east and back, and cut into sixteen
# segments of equal count. Tile T gets the two segments nearest its scan pins, and chain C runs
# from scan_in[C] through its segment and a lockup latch into tile C/2, through that tile's chains
# 2(C%2) and 2(C%2)+1, and out at scan_out[C]. The latch is open while clk is low, so a top flop
# that launches before the tile's deeper tree has clocked cannot race through. SDFH has only QN,
# so every link inverts.
set block [ord::get_db_block]
set db [ord::get_db]
set chains 16
set tile_chains 4
set row_height [ord::microns_to_dbu 10.0]

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Returns the net on a pin, making one under the name given if it has none.
proc pin_net {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# Returns the net of a port, making one if it has none.
proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

# Places a new cell at a point, pulled into the core.
proc new_cell {master name x y} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {max([$core xMin], min([$core xMax] - 2000, $x))}] \
        [expr {max([$core yMin], min([$core yMax] - 500, $y))}]
    $inst setPlacementStatus PLACED
    return $inst
}

# Disconnects a pin from the tie-off that the RTL gave it, removing the tie cell once it drives nothing.
proc untie {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} return
    $iterm disconnect
    set sinks 0
    foreach other [$net getITerms] {
        if {[$other isInputSignal]} { incr sinks }
    }
    if {$sinks == 0} {
        foreach other [$net getITerms] {
            if {[string match TIE* [[[$other getInst] getMaster] getName]]} {
                odb::dbInst_destroy [$other getInst]
            }
        }
    }
}

# top flops in serpentine order
set rows {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    lassign [center $inst] x y
    dict lappend rows [expr {$y / $row_height}] [list $inst $x]
}
set order {}
set east 1
foreach row [lsort -integer [dict keys $rows]] {
    set cells [lsort -integer -index 1 [dict get $rows $row]]
    if {!$east} {
        set cells [lreverse $cells]
    }
    lappend order {*}[lmap entry $cells {lindex $entry 0}]
    set east [expr {!$east}]
}
set total [llength $order]
if {$total < $chains} {
    error "scan_stitch.tcl: only $total scan flops"
}

# segments and their middles
set segments {}
for {set index 0} {$index < $chains} {incr index} {
    set members [lrange $order [expr {$index * $total / $chains}] [expr {($index + 1) * $total / $chains - 1}]]
    set sum_x 0
    set sum_y 0
    foreach inst $members {
        lassign [center $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    lappend segments [list $members [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
}

# segments to chains, nearest first, tile by tile from the corner outwards
set free [lsearch -all [lrepeat $chains 1] 1]
set chain_segment {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set tile [$block findInst u_tile[expr {$chain / 2}]]
    lassign [[$tile findITerm "scan_in\[[expr {($chain % 2) * 2}]\]"] getAvgXY] found pin_x pin_y
    set best {}
    foreach index $free {
        lassign [lindex $segments $index] members x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < [lindex $best 1]} {
            set best [list $index $distance]
        }
    }
    dict set chain_segment $chain [lindex $best 0]
    set free [lsearch -all -inline -not -exact $free [lindex $best 0]]
}

set clock_net [port_net clk]
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
    set members [lindex $segments [dict get $chain_segment $chain] 0]
    set tile [$block findInst u_tile[expr {$chain / 2}]]
    set first_tile_chain [expr {($chain % 2) * 2}]

    # The segment starts at the end nearer scan_in[C] and ends nearer the tile.
    set in_name "scan_in\[$chain\]"
    set in_box [[$block findBTerm $in_name] getBBox]
    lassign [[$tile findITerm "scan_in\[$first_tile_chain\]"] getAvgXY] found tile_x tile_y
    lassign [center [lindex $members 0]] first_x first_y
    lassign [center [lindex $members end]] last_x last_y
    set forward [expr {abs($first_x - [$in_box xMin]) + abs($first_y - [$in_box yMin]) + abs($last_x - $tile_x) + abs($last_y - $tile_y)}]
    set backward [expr {abs($last_x - [$in_box xMin]) + abs($last_y - [$in_box yMin]) + abs($first_x - $tile_x) + abs($first_y - $tile_y)}]
    if {$backward < $forward} {
        set members [lreverse $members]
    }

    # scan_in[C] through a buffer at its pin
    set in_buffer [new_cell BUFx2_ASAP7_75t_R scan_in_buffer_$chain [$in_box xMin] [$in_box yMin]]
    [$in_buffer findITerm A] connect [port_net $in_name]
    set link [odb::dbNet_create $block scan_chain_${chain}_in]
    [$in_buffer findITerm Y] connect $link

    # the top's segment
    foreach inst $members {
        [$inst findITerm SI] connect $link
        set link [pin_net [$inst findITerm QN] [$inst getName]_scan]
        puts $report "$chain [$inst getName]"
    }

    # lockup latch into the tile
    lassign [center [lindex $members end]] x y
    set latch [new_cell DLLx1_ASAP7_75t_R scan_lockup_$chain $x $y]
    [$latch findITerm D] connect $link
    [$latch findITerm CLK] connect $clock_net
    set link [odb::dbNet_create $block scan_chain_${chain}_lockup]
    [$latch findITerm Q] connect $link
    puts $report "$chain [$latch getName]"

    # the tile's two chains
    foreach tile_chain [list $first_tile_chain [expr {$first_tile_chain + 1}]] {
        set in_pin [$tile findITerm "scan_in\[$tile_chain\]"]
        untie $in_pin
        $in_pin connect $link
        set link [pin_net [$tile findITerm "scan_out\[$tile_chain\]"] [$tile getName]_scan_out_$tile_chain]
        puts $report "$chain [$tile getName]/$tile_chain"
    }

    # scan_out[C] through a buffer at its pin, in place of the RTL's tie-off
    set out_name "scan_out\[$chain\]"
    set out_net [port_net $out_name]
    foreach iterm [$out_net getITerms] {
        if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
            odb::dbInst_destroy [$iterm getInst]
        }
    }
    set out_box [[$block findBTerm $out_name] getBBox]
    set out_buffer [new_cell BUFx2_ASAP7_75t_R scan_out_buffer_$chain [$out_box xMin] [$out_box yMin]]
    [$out_buffer findITerm A] connect $link
    [$out_buffer findITerm Y] connect $out_net
    puts "Scan chain $chain: [llength $members] top flops, tile [$tile getName] chains $first_tile_chain and [expr {$first_tile_chain + 1}]"
}
close $report

# no tile scan input is left on a tie
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    for {set tile_chain 0} {$tile_chain < $tile_chains} {incr tile_chain} {
        set net [[$inst findITerm "scan_in\[$tile_chain\]"] getNet]
        set tied [expr {$net eq "NULL"}]
        if {!$tied} {
            foreach iterm [$net getITerms] {
                if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
                    set tied 1
                }
            }
        }
        if {$tied} {
            error "scan_stitch.tcl: [$inst getName] scan_in\[$tile_chain\] is on no chain"
        }
    }
}
global_connect
