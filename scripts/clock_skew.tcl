# Clock skew of the routed tile alone or of the flat hierarchy, at one corner
# sta -no_init -exit scripts/clock_skew.tcl, with the settings in the environment (flow/hierarchy.mk)

set flat_procs_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

proc fail {text} {
    puts "clock_skew: FAIL, $text"
    exit 1
}

proc lap {text} {
    puts "clock_skew: $text at [expr {[clock seconds] - $::start_time}] s"
}

set start_time [clock seconds]
if {[catch {
    set level [setting HIER_LEVEL]
    set corner [setting HIER_CORNER]
    set work [setting HIER_WORK]
    set limit [setting HIER_SKEW_LIMIT_PS]
    if {$corner ni {SS FF}} {
        fail "corner $corner is neither SS nor FF"
    }
    file mkdir $work

    if {$level eq "tile"} {
        read_corner_liberty $corner $work
        set netlist [setting HIER_TILE_NETLIST]
        set spef [setting HIER_TILE_SPEF]
        foreach path [list $netlist $spef] {
            if {![file readable $path]} {
                fail "can't read $path"
            }
        }
        read_verilog $netlist
        if {![link_design -no_black_boxes ni_tile]} {
            fail "ni_tile did not link"
        }
        read_spef -reduce $spef
        lassign [unannotated_drivers] unannotated partial examples
        if {$unannotated || $partial} {
            fail "[expr {$unannotated + $partial}] loaded drivers lack parasitics, for example [join $examples {, }]"
        }
        set sdc [setting HIER_TILE_SDC]
    } elseif {$level eq "flat"} {
        load_flat_design $corner $work
        set sdc [setting HIER_SDC]
    } else {
        fail "level $level is neither tile nor flat"
    }
    lap "$level loaded"

    # The functional mode sets the clocks, with cfg_clk generated at the divider's gate. The tree
    # is left unmarked as built, so that the constraints skip their port-budget measurement.
    if {![file readable $sdc]} {
        fail "can't read $sdc"
    }
    set ::env(SIGNOFF_MODE) func
    read_sdc $sdc
    set_propagated_clock [all_clocks]

    # We measure skew without the 5% derates, because every setup and hold check already charges
    # them, with the common part of both clock paths credited back. With derates on both ends the
    # same tree reads about half as much again.
    unset_timing_derate

    # rising-edge latency at every register clock pin of each clock, from the clk port
    with_output_to_variable report { report_clock_latency -digits 3 }
    set clock ""
    set block ""
    set extremes [dict create]
    foreach line [split $report \n] {
        if {[regexp {^Clock (\S+)$} $line -> clock]} {
            set block ""
        } elseif {[regexp {^(rise|fall) -> (rise|fall)$} $line -> from to]} {
            set block $from$to
        } elseif {$block eq "riserise" && [regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+source latency} $line -> low high]} {
            dict set extremes $clock source [list $low $high]
        } elseif {$block eq "riserise" && [regexp {^\s*(-?[\d.]+) {2,}network latency (\S+)$} $line -> time pin]} {
            dict set extremes $clock early [list $time $pin]
        } elseif {$block eq "riserise" && [regexp {^ {4,}(-?[\d.]+) network latency (\S+)$} $line -> time pin]} {
            dict set extremes $clock late [list $time $pin]
        }
    }
    if {![dict size $extremes]} {
        fail "report_clock_latency gave no latency"
    }

    # OpenSTA's network latency of a generated clock already holds its source latency, so the
    # network column alone is the arrival from the clk port. A network latency below the source
    # latency would mean otherwise.
    set early {}
    set late {}
    dict for {clock found} $extremes {
        foreach key {source early late} {
            if {![dict exists $found $key]} {
                fail "no $key latency for $clock in report_clock_latency"
            }
        }
        lassign [dict get $found source] source_early source_late
        lassign [dict get $found early] arrival pin
        if {$arrival < $source_early} {
            fail "$clock reaches $pin at $arrival ps, ahead of its own source latency"
        }
        puts [format "  %-8s earliest %8.1f ps  %s" $clock $arrival $pin]
        if {![llength $early] || $arrival < [lindex $early 0]} {
            set early [list $arrival $pin]
        }
        lassign [dict get $found late] arrival pin
        puts [format "  %-8s latest   %8.1f ps  %s" $clock $arrival $pin]
        if {![llength $late] || $arrival > [lindex $late 0]} {
            set late [list $arrival $pin]
        }
    }

    # latency by region: the top's registers, each tile's clock pin and each tile's registers
    if {$level eq "flat"} {
        lassign [::clock_arrival::measure clk] name pins means
        if {![dict size $pins]} {
            fail "no register latency for clk"
        }
        set regions [dict create]
        dict for {pin corners} $pins {
            set label [sta::get_full_name $pin]
            set region top
            if {[regexp {^(u_tile\d+)/} $label -> copy]} {
                set region $copy
            }
            dict lappend regions $region [expr {[lindex [dict values $corners] 0] * 1e12}]
        }
        foreach region [lsort [dict keys $regions]] {
            set times [dict get $regions $region]
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            set line [format "clock_latency region=%s registers=%d min_ps=%.1f mean_ps=%.1f max_ps=%.1f" $region \
                [llength $times] [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
            if {$region ne "top"} {
                set entry ""
                foreach pin [get_pins -of_objects [get_nets $region/clk] -filter "direction == input"] {
                    if {![get_property $pin is_hierarchical]} {
                        set entry $pin
                        break
                    }
                }
                if {$entry eq ""} {
                    fail "no cell behind $region/clk"
                }
                set at [::clock_arrival::at_vertex [lindex [$entry vertices] 0] rise 1]
                if {![dict exists $at clk]} {
                    fail "no clk arrival at [get_full_name $entry]"
                }
                append line [format " pin_ps=%.1f" [expr {[lindex [dict values [dict get $at clk]] 0] * 1e12}]]
            }
            puts $line
        }
    }

    set skew [expr {[lindex $late 0] - [lindex $early 0]}]
    puts [format "clock_skew level=%s corner=%s clock_pins=%d skew_ps=%.1f limit_ps=%s min_ps=%.1f min_pin=%s max_ps=%.1f max_pin=%s" \
        $level $corner [llength [all_registers -clock_pins]] $skew $limit \
        [lindex $early 0] [lindex $early 1] [lindex $late 0] [lindex $late 1]]
    if {$skew > $limit} {
        puts "clock_skew level=$level corner=$corner verdict=FAIL"
        exit 1
    }
    puts "clock_skew level=$level corner=$corner verdict=PASS"
} message]} {
    fail "$message"
}
exit 0
