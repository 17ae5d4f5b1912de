# Analysis aid of the release 1.3 review: lockup latch and tile input slack in the flat hierarchy
# sta -no_init -exit scripts/review_r13_lockup_hold.tcl, with flat_timing.tcl's settings and SIGNOFF_MODE

set flat_procs_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

proc fail {text} {
    puts "review_r13: FAIL, $text"
    exit 1
}

proc worst {args} {
    set paths [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
        return [list none - -]
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} {
        fail "no slack for [join $args]"
    }
    return [list [format %.1f $slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

set start_time [clock seconds]
if {[catch {
    set corner [setting HIER_CORNER]
    set mode [setting SIGNOFF_MODE]
    set work [setting HIER_WORK]
    file mkdir $work
    set copies [load_flat_design $corner $work]

    set ::clock_tree_built 1
    read_sdc [setting HIER_SDC]
    set_propagated_clock [all_clocks]
    if {$mode ne "shift"} {
        set_false_path -setup -through [get_pins -of_objects [get_cells $copies] -filter "name =~ scan_in*"]
    }
    lap "constraints read for $mode"

    # lockup latches: the paths into D and out of Q, both checks
    set latches [lsort -dictionary [lmap cell [get_cells scan_lockup_*] { get_full_name $cell }]]
    if {![llength $latches]} {
        fail "no lockup latch"
    }
    foreach latch $latches {
        lassign [worst -to [get_pins $latch/D] -path_delay min] hold_in from_in
        lassign [worst -to [get_pins $latch/D] -path_delay max] setup_in
        lassign [worst -from [get_pins $latch/CLK] -path_delay min] hold_out - to_out
        lassign [worst -from [get_pins $latch/CLK] -path_delay max] setup_out
        puts [format "review_r13 latch=%s mode=%s corner=%s hold_in_ps=%s from=%s setup_in_ps=%s hold_out_ps=%s to=%s setup_out_ps=%s" \
            $latch $mode $corner $hold_in $from_in $setup_in $hold_out $to_out $setup_out]
    }

    # tile inputs from the block's core ports, and the top's scan inputs
    foreach copy $copies {
        set pins [get_pins $copy/core_req_*]
        lassign [worst -through $pins -path_delay min] hold from to
        lassign [worst -through $pins -path_delay max] setup sfrom sto
        puts [format "review_r13 tile=%s mode=%s corner=%s core_req_hold_ps=%s from=%s to=%s core_req_setup_ps=%s from=%s to=%s" \
            $copy $mode $corner $hold $from $to $setup $sfrom $sto]
    }
    if {$mode eq "shift"} {
        foreach port [lsort -dictionary [lmap item [get_ports scan_in*] { get_full_name $item }]] {
            lassign [worst -from [get_ports $port] -path_delay min] hold - to
            puts [format "review_r13 port=%s mode=%s corner=%s hold_ps=%s to=%s" $port $mode $corner $hold $to]
        }
    }

    # clock arrival at the latches and the tile clock pins
    with_output_to_variable report { report_clock_latency -digits 1 }
    set handle [open $work/clock_latency.rpt w]
    puts $handle $report
    close $handle
    lap done
} message]} {
    fail $message
}
exit 0
