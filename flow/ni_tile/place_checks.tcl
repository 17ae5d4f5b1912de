# Placement gate for CI: constrained endpoints, legal placement, connected supplies

set failures {}

# every endpoint timed
set report $::env(REPORTS_DIR)/3_check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks > $report
set handle [open $report]
set text [string trim [read $handle]]
close $handle

# The spare flops are tied off, so their pins alone may stand in the report.
set listed [lsearch -all -inline -regexp [split $text \n] {^\s+\S}]
set spare_pins [lsearch -all -inline -regexp $listed {^\s+spare_\d+_flop/}]
if {$text ne "" && [llength $spare_pins] != [llength $listed]} {
    lappend failures "timing setup: [lindex [split $text \n] 0] (see $report)"
}
puts "Timing setup: [llength $spare_pins] pins of tied-off spare flops, [expr {[llength $listed] - [llength $spare_pins]}] others"

# legal placement of every cell and macro
if {[catch {check_placement -verbose} message]} {
    lappend failures "placement: $message"
}

# every supply pin on its net, as the flow left it
set open_supplies 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_supplies
        }
    }
}
if {$open_supplies} {
    lappend failures "supply: $open_supplies supply pins on no net"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend failures "grid $net: $message"
    }
}

if {[llength $failures]} {
    error "place_checks.tcl:\n[join $failures \n]"
}
puts "Placement checks passed"
