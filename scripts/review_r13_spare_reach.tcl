# Analysis aid of the release 1.3 review: reset nets within reach of planned spare group centres
# openroad -exit scripts/review_r13_spare_reach.tcl, with REVIEW_LEVEL (tile or top), REVIEW_DEF and FLOW_HOME

proc fail {text} {
    puts "review_r13: FAIL, $text"
    exit 1
}

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set level $::env(REVIEW_LEVEL)
if {$level eq "top"} {
    read_lef $::env(REVIEW_TILE_LEF)
}
read_def $::env(REVIEW_DEF)
set block [ord::get_db_block]
set to_um [expr {1.0 / [$block getDbUnitsPerMicron]}]

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {($::to_um * ([$box xMin] + [$box xMax])) / 2}] [expr {($::to_um * ([$box yMin] + [$box yMax])) / 2}]]
}

# reset tree: from the start net through buffers and inverters, with the polarity of each net
if {$level eq "tile"} {
    set start [$block findNet rst_n]
    set start_polarity 1
} else {
    set register [$block findInst {u_reset_register.reset_n$_DFF_P_}]
    if {$register eq "NULL"} {
        fail "no reset register"
    }
    set start [[$register findITerm QN] getNet]
    set start_polarity 0
}
if {$start eq "NULL"} {
    fail "no start net"
}
set polarity [dict create [$start getName] $start_polarity]
set queue [list $start]
set nets {}
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend nets $net
    set sign [dict get $polarity [$net getName]]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|INV|HB)} $master -> kind]} continue
        foreach out [$inst getITerms] {
            if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
            set next [$out getNet]
            if {[dict exists $polarity [$next getName]]} continue
            dict set polarity [$next getName] [expr {$kind eq "INV" ? !$sign : $sign}]
            lappend queue $next
        }
    }
}
set true_nets [lmap net $nets { expr {[dict get $polarity [$net getName]] ? $net : [continue]} }]
puts "review_r13 level=$level reset_nets=[llength $nets] true_polarity=[llength $true_nets]"

# pins of the reset nets by polarity, with the net's load count
set pins [dict create 0 {} 1 {}]
foreach net $nets {
    set loads [llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? 1 : [continue]} }]]
    foreach iterm [$net getITerms] {
        lassign [centre [$iterm getInst]] x y
        dict lappend pins [dict get $polarity [$net getName]] [list $x $y [$net getName] $loads [[$iterm getInst] getName]]
    }
}

proc nearest {x y sign} {
    set best {}
    foreach pin [dict get $::pins $sign] {
        lassign $pin px py name loads inst
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {![llength $best] || $distance < [lindex $best 0]} {
            set best [list $distance $name $loads $inst]
        }
    }
    return $best
}

# query points: grid centres of the tile, and the centroid of each named group of registers
set points {}
if {$level eq "tile"} {
    set core [$block getCoreArea]
    set x0 [expr {[$core xMin] * $to_um}]
    set y0 [expr {[$core yMin] * $to_um}]
    set step [expr {([$core xMax] - [$core xMin]) * $to_um / 5}]
    for {set i 0} {$i < 5} {incr i} {
        for {set j 0} {$j < 5} {incr j} {
            lappend points [list grid_${i}_$j [expr {$x0 + ($i + 0.5) * $step}] [expr {$y0 + ($j + 0.5) * $step}]]
        }
    }
    set groups {u_tracking_table.* u_thread_counters.* u_tracking_table.next_tag*}
} else {
    set groups {g_port* g_injection* g_link* u_sync_handler.*}
}
foreach pattern $groups {
    set sx 0.0
    set sy 0.0
    set count 0
    foreach inst [$block getInsts] {
        if {![string match $pattern [$inst getName]] || ![[$inst getMaster] isSequential]} continue
        lassign [centre $inst] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
        incr count
    }
    if {!$count} {
        fail "no register matches $pattern"
    }
    lappend points [list $pattern [expr {$sx / $count}] [expr {$sy / $count}]]
    puts [format "review_r13 group=%s registers=%d centroid=(%.1f, %.1f)" $pattern $count [expr {$sx / $count}] [expr {$sy / $count}]]
}
foreach point $points {
    lassign $point label x y
    lassign [nearest $x $y 1] distance name loads inst
    lassign [nearest $x $y 0] inverted_distance inverted_name inverted_loads
    puts [format "review_r13 point=%s at=(%.1f, %.1f) nearest_true_reset_pin_um=%.1f net=%s loads=%d cell=%s nearest_inverted_um=%.1f net=%s loads=%d" \
        $label $x $y $distance $name $loads $inst $inverted_distance $inverted_name $inverted_loads]
}
exit 0
