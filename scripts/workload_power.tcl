# Power of the flat block at one workload's activity, typical corner
# sta -no_init -exit scripts/workload_power.tcl, with the settings in the environment (flow/workloads.mk)

set flat_procs_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

proc fail {text} {
    puts "workload_power: FAIL, $text"
    exit 1
}

proc lap {text} {
    puts "workload_power: $text at [expr {[clock seconds] - $::start_time}] s"
}

# Nets of the block in an activity file, as a list of {name toggles high unknown} with the name
# from the block's top, and the window's length and time unit in seconds
proc read_activity {path} {
    set scope amethyst_ni_workload_tb/bench/dut
    if {[catch {open $path} channel]} {
        fail "can't read $path"
    }
    set units {s 1 ms 1e-3 us 1e-6 ns 1e-9 ps 1e-12 fs 1e-15}
    set scopes {}
    set groups {}
    set nets {}
    set duration ""
    set unit ""
    while {[gets $channel line] >= 0} {
        set line [string trim $line]
        if {[regexp {^\(TIMESCALE\s+(\d+)\s*(\w+)\s*\)$} $line -> count unit_name]} {
            set unit [expr {$count * [dict get $units $unit_name]}]
        } elseif {[regexp {^\(DURATION\s+(\S+)\s*\)$} $line -> duration]} {
        } elseif {[regexp {^\(INSTANCE\s+(\S+)$} $line -> name]} {
            lappend scopes $name
            lappend groups instance
        } elseif {$line eq "(NET"} {
            lappend groups net
        } elseif {$line eq ")"} {
            if {[lindex $groups end] eq "instance"} {
                set scopes [lrange $scopes 0 end-1]
            }
            set groups [lrange $groups 0 end-1]
        } elseif {[lindex $groups end] eq "net"} {
            if {![regexp {^\((\S+)\s.*\(T1\s+(\d+)\).*\(TX\s+(\d+)\).*\(TC\s+(\d+)\)} $line -> name high unknown toggles]} {
                close $channel
                fail "unreadable line in $path: $line"
            }
            set where [join $scopes /]
            if {$where eq $scope} {
                set prefix ""
            } elseif {[string match $scope/* $where]} {
                set prefix [string range $where [string length $scope/] end]/
            } else {
                close $channel
                fail "$path has nets outside $scope, in $where"
            }
            lappend nets [list $prefix[string map {\\ {}} $name] $toggles $high $unknown]
        }
    }
    close $channel
    if {$duration eq "" || $unit eq "" || !($duration > 0) || ![llength $nets]} {
        fail "$path has no nets, duration or time scale"
    }
    return [list $nets $duration $unit]
}

set start_time [clock seconds]
if {[catch {
    set workload [setting WORKLOAD_NAME]
    set saif [setting WORKLOAD_SAIF]
    if {![file readable $saif]} {
        fail "can't read $saif"
    }
    set work [setting WORKLOAD_WORK]
    set result [setting WORKLOAD_RESULT]
    set sdc [setting HIER_SDC]
    file mkdir $work
    lassign [read_activity $saif] nets duration unit
    lap "[llength $nets] nets read from $saif"

    # both levels at the typical corner, with their parasitics
    set copies [load_flat_design TT $work]

    # clocks as built, functional mode
    if {![file readable $sdc]} {
        fail "can't read $sdc"
    }
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    lap "constraints read"

    # The simulator writes nets, and read_saif here looks its names up as pins, so that it finds
    # only the ports. Every net's activity is therefore set on its pins, scope by scope.
    set window [expr {$duration * $unit / [sta::time_ui_sta 1.0]}]
    set annotated [dict create]
    set floating 0
    set missing {}
    foreach entry $nets {
        lassign $entry name toggles high unknown
        set net [get_nets -quiet $name]
        if {$net eq ""} {
            # a wire that the netlist declares and nothing drives or reads
            if {$unknown == $duration} {
                incr floating
            } else {
                lappend missing $name
            }
            continue
        }
        set density [expr {$toggles / $window}]
        set duty [expr {double($high) / $duration}]
        set pins [get_pins -quiet -of_objects $net]
        if {[llength $pins]} {
            set_power_activity -pins $pins -density $density -duty $duty
        }
        dict set annotated [get_full_name $net] [list $density $duty]
    }
    if {[llength $missing]} {
        fail "[llength $missing] nets of $saif are not in the design, such as [join [lrange $missing 0 4] {, }]"
    }
    foreach port [all_inputs -no_clocks] {
        set name [get_full_name $port]
        if {![dict exists $annotated $name]} {
            fail "input $name has no activity in $saif"
        }
        lassign [dict get $annotated $name] density duty
        set_power_activity -input_ports $port -density $density -duty $duty
    }
    set loose {}
    foreach net [get_nets -hierarchical *] {
        if {![dict exists $annotated [get_full_name $net]] && [llength [get_pins -quiet -of_objects $net]]} {
            lappend loose [get_full_name $net]
        }
    }
    if {[llength $loose]} {
        fail "[llength $loose] nets to cells have no activity in $saif, such as [join [lrange $loose 0 4] {, }]"
    }
    set window_ns [expr {$duration * $unit * 1e9}]
    lap [format "activity of %d nets over %.1f ns read, %d floating wires left out" [dict size $annotated] $window_ns $floating]

    report_power -digits 4 > $work/power.rpt
    set power [sta::design_power [sta::cmd_scene]]
    lassign $power internal switching leakage total
    if {!($total > 0)} {
        fail "no power at the activity of $workload"
    }

    set handle [open $result w]
    puts $handle [format "workload %s" $workload]
    puts $handle [format "internal_mw %.4f" [expr {$internal * 1e3}]]
    puts $handle [format "switching_mw %.4f" [expr {$switching * 1e3}]]
    puts $handle [format "leakage_mw %.4f" [expr {$leakage * 1e3}]]
    puts $handle [format "total_mw %.4f" [expr {$total * 1e3}]]
    puts $handle [format "annotated_nets %d" [dict size $annotated]]
    puts $handle [format "window_ns %.1f" $window_ns]
    close $handle
    puts [format "workload_power: %s internal %.3f mW, switching %.3f mW, leakage %.3f mW, total %.3f mW" \
        $workload [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$total * 1e3}]]
} message]} {
    fail "$message"
}
exit 0
