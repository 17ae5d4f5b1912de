# Per-instance power of the flat block at one workload's activity, typical corner
# sta -no_init -exit scripts/power_breakdown.tcl, with the settings in the environment (flow/power.mk)

set flat_procs_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

proc fail {text} {
    puts "power_breakdown: FAIL, $text"
    exit 1
}

proc lap {text} {
    puts "power_breakdown: $text at [expr {[clock seconds] - $::start_time}] s"
}

# workload_power.tcl runs its whole job when sourced, so only its activity reader is taken from it.
set reader_path [file join [file dirname [info script]] workload_power.tcl]
set reader_text [slurp $reader_path]
set reader_start [string first "\nproc read_activity " $reader_text]
if {$reader_start < 0} {
    fail "no read_activity in $reader_path"
}
set reader_end [string first "\n}\n" $reader_text $reader_start]
set reader [string range $reader_text $reader_start [expr {$reader_end + 2}]]
if {$reader_end < 0 || ![info complete $reader]} {
    fail "read_activity in $reader_path does not end where expected"
}
eval $reader

proc instance_name {inst} {
    return [string map {\\ {}} [get_full_name $inst]]
}

proc power_line {inst} {
    set values [sta::instance_power $inst [sta::cmd_scene]]
    if {[llength $values] != 4} {
        fail "no power for [instance_name $inst]"
    }
    return [join [list [instance_name $inst] [get_property $inst ref_name] {*}$values] \t]
}

set start_time [clock seconds]
if {[catch {
    set workload [setting WORKLOAD_NAME]
    set saif [setting WORKLOAD_SAIF]
    if {![file readable $saif]} {
        fail "can't read $saif"
    }
    set work [setting POWER_WORK]
    set sdc [setting HIER_SDC]
    file mkdir $work
    lassign [read_activity $saif] nets duration unit
    lap "[llength $nets] nets read from $saif"

    set copies [load_flat_design TT $work]

    if {![file readable $sdc]} {
        fail "can't read $sdc"
    }
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    lap "constraints read"

    # activity on every pin of each net, as in the workload power
    set window [expr {$duration * $unit / [sta::time_ui_sta 1.0]}]
    set annotated [dict create]
    set floating 0
    set missing {}
    foreach entry $nets {
        lassign $entry name toggles high unknown
        set net [get_nets -quiet $name]
        if {$net eq ""} {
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
    lap "activity of [dict size $annotated] nets read, $floating floating wires left out"

    # power of every leaf instance
    set table [open $work/instances.tsv w]
    puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    set clocked {}
    set total 0.0
    foreach inst [sta::network_leaf_instances] {
        if {[$inst liberty_cell] eq "NULL"} {
            fail "[instance_name $inst] ([get_property $inst ref_name]) has no Liberty cell"
        }
        set line [power_line $inst]
        puts $table $line
        set total [expr {$total + [lindex [split $line \t] end]}]
        if {[get_pins -quiet -of_objects $inst -filter "lib_pin_name == CLK"] ne ""} {
            lappend clocked $inst
        }
    }
    close $table
    set design_total [lindex [sta::design_power [sta::cmd_scene]] 3]
    lap [format "instances %.4f mW, design %.4f mW" [expr {$total * 1e3}] [expr {$design_total * 1e3}]]
    if {abs($total - $design_total) > 1e-3 * $design_total} {
        fail "the instances' power does not add up to the design's"
    }

    # activity at the pins of flops, latches and clock gates
    set table [open $work/pins.tsv w]
    puts $table "pin\tdensity_per_s\tduty"
    foreach inst $clocked {
        foreach pin [get_pins -of_objects $inst] {
            if {[$pin is_pwr_gnd]} continue
            lassign [get_property $pin activity] density duty origin
            puts $table [join [list [string map {\\ {}} [get_full_name $pin]] $density $duty] \t]
        }
    }
    close $table

    # The clock part of each flop and latch: its power again with every pin but the clock at zero
    # toggles. Each pin keeps its duty to two decimals, so that state-dependent power stays about
    # the same. The pins are set in groups of one duty, because one call per pin took over half an
    # hour for the block.
    set storage {}
    set by_duty [dict create]
    foreach inst $clocked {
        if {[string match ICG* [get_property $inst ref_name]]} continue
        lappend storage $inst
        foreach pin [get_pins -of_objects $inst] {
            if {[$pin is_pwr_gnd] || [get_property $pin lib_pin_name] eq "CLK"} continue
            lassign [get_property $pin activity] density duty origin
            dict lappend by_duty [format %.2f $duty] $pin
        }
    }
    dict for {duty pins} $by_duty {
        set_power_activity -pins $pins -density 0 -duty $duty
    }
    lap "data pins of [llength $storage] flops and latches set to zero toggles in [dict size $by_duty] groups"
    set table [open $work/clock_only.tsv w]
    puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    foreach inst $storage {
        puts $table [power_line $inst]
    }
    close $table
    lap "[llength $storage] flops and latches again without data activity"

    set handle [open $work/summary.txt w]
    puts $handle "workload $workload"
    puts $handle [format "total_mw %.4f" [expr {$design_total * 1e3}]]
    puts $handle [format "window_ns %.1f" [expr {$duration * $unit * 1e9}]]
    puts $handle "copies [join $copies ,]"
    close $handle
    puts [format "power_breakdown: %s total %.3f mW over %d instances" $workload [expr {$design_total * 1e3}] \
        [llength [sta::network_leaf_instances]]]
} message]} {
    fail "$message"
}
exit 0
