# Worst setup path into the tile's core_req_ready flops at SS, on the routed tile and its
# extracted wires, and the worst path through the release grant into them
# sta -no_init -exit scripts/ready_path.tcl, with READY_NETLIST, READY_SPEF, READY_SDC, FLOW_HOME
# and READY_FLOOR_PS in the environment (flow/ready_path.mk)

proc fail {text} {
    puts "ready_path: FAIL, $text"
    exit 1
}

foreach name {READY_NETLIST READY_SPEF READY_SDC FLOW_HOME READY_FLOOR_PS READY_WORK} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}

# SS libraries, the clock gates' CLK to GCLK fall arc read without its when condition as in
# scripts/flat_timing.tcl
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $::env(READY_WORK)
foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        set found [lsort [glob -nocomplain $library_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]]
        if {![llength $found]} {
            fail "no $group $vt library for SS"
        }
        set path [lindex $found 0]
        if {$group eq "SEQ"} {
            set copy $::env(READY_WORK)/[file rootname [file tail $path]]
            exec sh -c "zcat -f $path | awk 'prev ~ /timing_type : combinational_fall;/ && /when : \"\\(ENA\\) \\+ \\(!ENA \\* SE\\)\";/ {print \"\"; prev = \$0; next} {print; prev = \$0}' > $copy"
            set path $copy
        }
        read_liberty $path
    }
}

read_verilog $::env(READY_NETLIST)
link_design ni_tile
read_spef $::env(READY_SPEF)
set ::clock_tree_built 1
read_sdc $::env(READY_SDC)
set_propagated_clock [all_clocks]

set ready [get_pins -quiet u_request_port.core_req_ready*/D]
if {[llength $ready] != 8} {
    set ready [get_pins -quiet -hierarchical *core_req_ready*/D]
}
if {[llength $ready] != 8} {
    fail "found [llength $ready] core_req_ready D pins, not 8"
}

report_checks -to $ready -path_delay max -format full_clock_expanded -fields {fanout cap slew} -digits 1
set worst [lindex [find_timing_paths -to $ready -path_delay max -group_path_count 1] 0]
if {$worst eq ""} {
    fail "no setup path into the ready flops"
}
set slack [expr {[$worst slack] * 1e12}]
puts [format "ready_path: worst setup slack into core_req_ready at SS %.1f ps, from %s" $slack \
    [get_full_name [get_property $worst startpoint]]]

# through the grant: the thread counters' zero and one flags reach the ready flops only through
# eligible, the grant and resource_ok
set waiting {}
foreach flag {load_zero load_one store_zero store_one} {
    set found [get_cells -quiet u_thread_counters.$flag*]
    if {![llength $found]} {
        fail "no $flag registers found"
    }
    set waiting [concat $waiting $found]
}
set through [lindex [find_timing_paths -from $waiting -to $ready -path_delay max -group_path_count 1] 0]
if {$through eq ""} {
    fail "no path from the counters' flags into the ready flops"
}

# a later report frees the path ends that find_timing_paths returned
set through_slack [expr {[$through slack] * 1e12}]
set through_start [get_full_name [get_property $through startpoint]]
report_checks -from $waiting -to $ready -path_delay max -format full_clock_expanded -digits 1
puts [format "ready_path: worst setup slack from the thread counters' flags through the grant into core_req_ready %.1f ps, from %s" \
    $through_slack $through_start]

if {$slack < $::env(READY_FLOOR_PS) || $through_slack < $::env(READY_FLOOR_PS)} {
    fail "slack below $::env(READY_FLOOR_PS) ps"
}
puts "ready_path: PASS"
