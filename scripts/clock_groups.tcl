# Clock arrival by sink group across the hierarchy, at one corner
# sta -no_init -exit scripts/clock_groups.tcl, with the settings of flow/hierarchy.mk in the environment

set flat_procs_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

proc fail {text} {
    puts "clock_groups: FAIL, $text"
    exit 1
}

proc lap {text} {
    puts "clock_groups: $text at [expr {[clock seconds] - $::start_time}] s"
}

# The first clock gate upstream of a net, through buffers and inverters, or "" at the clock port.
proc gate_above {net} {
    set seen 0
    while {$net ne "" && [incr seen] < 64} {
        set driver ""
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
            if {![get_property $pin is_hierarchical]} {
                set driver $pin
                break
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set cell [get_cells -of_objects $driver]
        if {[string match ICG* [get_property $cell ref_name]]} {
            return [get_full_name $cell]
        }
        set inputs [get_pins -of_objects $cell -filter "direction == input"]
        if {[llength $inputs] != 1} {
            return ""
        }
        set net [get_nets -quiet -of_objects [lindex $inputs 0]]
    }
    return ""
}

# {early late} of the rising clock at a pin in ps, the least early and the most late arrival
proc rising_arrival {pin} {
    set vertex [lindex [$pin vertices] 0]
    set found {}
    foreach side {min max} {
        set times {}
        dict for {key time} [::clock_arrival::edges $vertex rise $side] {
            if {[lindex $key 2] eq "rise"} {
                lappend times [expr {$time * 1e12}]
            }
        }
        if {![llength $times]} {
            fail "no rising clock arrival at [get_full_name $pin]"
        }
        lappend found [tcl::mathfunc::$side {*}$times]
    }
    return $found
}

# {count earliest mean latest} of a list of {early late}, the mean midway between early and late
proc stats {arrivals} {
    set sum 0.0
    foreach item $arrivals {
        set sum [expr {$sum + ([lindex $item 0] + [lindex $item 1]) / 2.0}]
    }
    return [list [llength $arrivals] [tcl::mathfunc::min {*}[lmap item $arrivals { lindex $item 0 }]] \
        [expr {$sum / [llength $arrivals]}] [tcl::mathfunc::max {*}[lmap item $arrivals { lindex $item 1 }]]]
}

set start_time [clock seconds]
if {[catch {
    set corner [setting HIER_CORNER]
    set work [setting HIER_WORK]
    set sdc [setting HIER_SDC]
    set window [setting CLOCK_WINDOW_PS]
    file mkdir $work
    set copies [load_flat_design $corner $work]

    set ::env(SIGNOFF_MODE) func
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    unset_timing_derate
    sta::worst_slack_cmd max
    lap "timed"

    # rising arrival at every register, latch and clock-gate clock pin, from the clk port
    set groups [dict create]
    set kinds [dict create]
    set gates [dict create]
    set all {}
    foreach pin [all_registers -clock_pins] {
        set arrival [rising_arrival $pin]
        set label [get_full_name $pin]
        set cell [get_cells -of_objects $pin]
        if {[regexp {^(u_tile\d+)/} $label -> copy]} {
            set group $copy
            dict set kinds $group tile
        } elseif {[string match scan_lockup_* [get_full_name $cell]]} {
            set group [get_full_name $cell]
            dict set kinds $group latch
        } else {
            set net [get_nets -of_objects $pin]
            set group [get_full_name $net]
            if {![dict exists $kinds $group]} {
                dict set kinds $group leaf
                dict set gates $group [gate_above $net]
            }
        }
        dict lappend groups $group $arrival
        lappend all [list {*}$arrival $label $group]
    }
    lap "[llength $all] clock pins in [dict size $groups] groups"

    # every group, earliest first
    set rows {}
    dict for {group times} $groups {
        lassign [stats $times] count low mean high
        set gate [expr {[dict exists $gates $group] ? [dict get $gates $group] : ""}]
        lappend rows [list $mean $group [dict get $kinds $group] $count $low $high $gate]
    }
    set rows [lsort -real -index 0 $rows]
    foreach row $rows {
        lassign $row mean group kind count low high gate
        if {$kind eq "tile"} {
            set entry [lindex [get_pins -of_objects [get_nets $group/clk] -filter "direction == input && is_hierarchical == 0"] 0]
            set gate [format "pin %.1f:%.1f" {*}[rising_arrival $entry]]
        }
        puts [format "clock_group kind=%s name=%s sinks=%d min_ps=%.1f mean_ps=%.1f max_ps=%.1f %s" \
            $kind $group $count $low $mean $high [expr {$gate eq "" ? "" : "gate=[string map {{ } _} $gate]"}]]
    }

    # by kind, and the leaves behind clock gates apart from the free ones
    foreach kind {tile latch leaf gated free} {
        set times {}
        set count 0
        foreach row $rows {
            lassign $row mean group found sinks low high gate
            set match [expr {$found eq $kind || ($kind eq "gated" && $found eq "leaf" && $gate ne "")
                || ($kind eq "free" && $found eq "leaf" && $gate eq "")}]
            if {!$match} continue
            incr count
            lappend times {*}[dict get $groups $group]
        }
        if {!$count} continue
        lassign [stats $times] sinks low mean high
        puts [format "clock_kind %s groups=%d sinks=%d min_ps=%.1f mean_ps=%.1f max_ps=%.1f" $kind $count $sinks $low $mean $high]
    }

    # the pins that set the spread, by their early and late arrival
    set all [lsort -real -index 0 $all]
    set earliest [lindex $all 0 0]
    foreach item [lrange $all 0 9] {
        puts [format "clock_early %.1f (late %.1f) %s (%s)" {*}$item]
    }
    set all [lsort -real -index 1 $all]
    set latest [lindex $all end 1]
    foreach item [lrange $all end-9 end] {
        puts [format "clock_late %.1f (early %.1f) %s (%s)" [lindex $item 1] [lindex $item 0] {*}[lrange $item 2 3]]
    }

    # groups whose mean lies more than the window before the latest group's
    set reference [lindex $rows end 0]
    set early [lmap row $rows { if {[lindex $row 0] >= $reference - $window} continue; lindex $row 1 }]
    puts [format "clock_window reference=%s reference_ps=%.1f window_ps=%s early_groups=%d skew_ps=%.1f" \
        [lindex $rows end 1] $reference $window [llength $early] [expr {$latest - $earliest}]]
    foreach group $early {
        puts "clock_window early $group ([dict get $kinds $group])"
    }
} message]} {
    fail "$message"
}
exit 0
