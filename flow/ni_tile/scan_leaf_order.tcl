# Scan links re-stitched leaf by leaf once the clock tree is built

# The chains were stitched by location before the tree existed, so most links joined flops on
# different leaves and needed hold buffers for the skew between them. Each run of flops that the
# chain list names in a row, linked QN to SI, keeps its first and last flop, and its inner flops
# are put in order leaf by leaf. Lockup latches, tile chains and port buffers stay as they are.
set block [ord::get_db_block]
set chain_file $::env(RESULTS_DIR)/scan_chains.txt
if {![file readable $chain_file]} {
    error "scan_leaf_order.tcl: no chain list at $chain_file"
}
set handle [open $chain_file]
set lines [split [string trimright [read $handle] \n] \n]
close $handle

# runs of directly linked scan flops, as line numbers of the list
set runs {}
set run {}
set previous ""
for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    if {![regexp {^(\d+) (.+)$} $line -> chain name]} {
        error "scan_leaf_order.tcl: line [expr {$index + 1}] of the chain list reads '$line'"
    }
    set inst [$block findInst $name]
    set flop [expr {$inst ne "NULL" && [string match SDF* [[$inst getMaster] getName]]}]
    set linked 0
    if {$flop && $previous ne "" && [lindex $previous 0] eq $chain} {
        set driver_net [[[lindex $previous 1] findITerm QN] getNet]
        set linked [expr {$driver_net ne "NULL" && [[$inst findITerm SI] getNet] eq $driver_net}]
    }
    if {!$linked && [llength $run] > 0} {
        lappend runs $run
        set run {}
    }
    if {$flop} {
        lappend run [list $index $inst]
        set previous [list $chain $inst]
    } else {
        set previous ""
    }
}
if {[llength $run] > 0} {
    lappend runs $run
}
if {[llength $runs] == 0} {
    error "scan_leaf_order.tcl: no scan flop of $chain_file is in the design"
}

set links 0
set leaf_links_before 0
set leaf_links_after 0
foreach run $runs {
    set count [llength $run]
    if {$count < 4} continue
    set flops [lmap entry $run {lindex $entry 1}]
    set first [lindex $flops 0]
    set last [lindex $flops end]
    for {set position 1} {$position < $count} {incr position} {
        if {[[[lindex $flops $position] findITerm CLK] getNet] eq [[[lindex $flops $position-1] findITerm CLK] getNet]} {
            incr leaf_links_before
        }
    }

    # inner flops by leaf, each leaf placed at the mean of its flops' places in the old order
    set leaves [dict create]
    for {set position 1} {$position < $count - 1} {incr position} {
        set inst [lindex $flops $position]
        set leaf [[$inst findITerm CLK] getNet]
        if {$leaf eq "NULL"} {
            error "scan_leaf_order.tcl: [$inst getName] has no clock net"
        }
        dict lappend leaves [$leaf getName] [list $position $inst]
    }
    set first_leaf [[[$first findITerm CLK] getNet] getName]
    set last_leaf [[[$last findITerm CLK] getNet] getName]
    set ranked {}
    dict for {leaf members} $leaves {
        set rank [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 0}]] / double([llength $members])}]
        if {$leaf eq $first_leaf} {
            set rank -1
        } elseif {$leaf eq $last_leaf} {
            set rank $count
        }
        lappend ranked [list $rank $leaf]
    }

    # nearest neighbour inside each leaf, starting next to the flop before it
    set order [list $first]
    set here_x [[$first getBBox] xMin]
    set here_y [[$first getBBox] yMin]
    foreach entry [lsort -real -index 0 $ranked] {
        set waiting [lmap member [dict get $leaves [lindex $entry 1]] {lindex $member 1}]
        while {[llength $waiting] > 0} {
            set best 0
            set best_distance -1
            for {set candidate 0} {$candidate < [llength $waiting]} {incr candidate} {
                set box [[lindex $waiting $candidate] getBBox]
                set distance [expr {abs([$box xMin] - $here_x) + abs([$box yMin] - $here_y)}]
                if {$best_distance < 0 || $distance < $best_distance} {
                    set best $candidate
                    set best_distance $distance
                }
            }
            set inst [lindex $waiting $best]
            set waiting [lreplace $waiting $best $best]
            lappend order $inst
            set here_x [[$inst getBBox] xMin]
            set here_y [[$inst getBBox] yMin]
        }
    }
    lappend order $last

    # The QN nets keep their drivers, and each SI moves to the net of its new predecessor.
    set targets {}
    for {set position 1} {$position < $count} {incr position} {
        lappend targets [[[lindex $order $position-1] findITerm QN] getNet]
    }
    for {set position 1} {$position < $count} {incr position} {
        set pin [[lindex $order $position] findITerm SI]
        $pin disconnect
        $pin connect [lindex $targets $position-1]
        incr links
        if {[[[lindex $order $position] findITerm CLK] getNet] eq [[[lindex $order $position-1] findITerm CLK] getNet]} {
            incr leaf_links_after
        }
    }
    foreach entry $run inst $order {
        set index [lindex $entry 0]
        regexp {^\d+} [lindex $lines $index] chain
        lset lines $index "$chain [$inst getName]"
    }
}

set handle [open $chain_file w]
puts $handle [join $lines \n]
close $handle
puts "Scan leaf order: [llength $runs] runs, $links links, $leaf_links_before within a leaf before and $leaf_links_after after"
