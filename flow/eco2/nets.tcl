# The new nets of ECO 2 on a finished level: routed length, and the worst setup and hold paths
# through each at the slow and fast corners, with the extracted wires of the final report

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef

set block [ord::get_db_block]
set names {}
foreach net [$block getNets] {
    if {[string match eco2_* [$net getName]]} {
        lappend names [$net getName]
    }
}

foreach name [lsort $names] {
    set net [$block findNet $name]
    set wire [$net getWire]
    set length [expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / 1000.0}]
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        if {[$iterm isOutputSignal]} {
            set driver $pin
        } else {
            lappend loads $pin
        }
    }
    puts [format "ECO 2 net: %s length %.2f um, driver %s, loads %s" $name $length $driver [join $loads " "]]
}

foreach name [lsort $names] {
    set setup [get_property [lindex [find_timing_paths -path_delay max -corner WC -through [get_nets $name]] 0] slack]
    set hold [get_property [lindex [find_timing_paths -path_delay min -corner BC -through [get_nets $name]] 0] slack]
    puts [format "ECO 2 slack: %s setup %.1f ps at the slow corner, hold %.1f ps at the fast corner" $name $setup $hold]
}

foreach name [lsort $names] {
    puts "ECO 2 setup through $name"
    report_checks -path_delay max -corner WC -through [get_nets $name] -format full -fields {cap slew input_pins} -digits 1
    puts "ECO 2 hold through $name"
    report_checks -path_delay min -corner BC -through [get_nets $name] -format full -fields {cap slew input_pins} -digits 1
}
