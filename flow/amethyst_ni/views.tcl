# Block abstract, one corner's timing view and one mode's constraints for the chip, from the routed top

foreach library $::env(VIEW_LIBS) {
    read_liberty $library
}

read_db $::env(RESULTS)/6_final.odb
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(BLOCK_ROOT)/constraints/amethyst_ni.sdc
set_propagated_clock [all_clocks]

set corner $::env(VIEW_CORNER)
set mode $::env(SIGNOFF_MODE)
set out $::env(OUT)

# timing view and abstract
# The functional view keeps the plain name, which the chip reads for every mode but shift.
if {$::env(VIEW_PART) eq "model"} {
    set name [expr {$mode eq "func" ? "amethyst_ni_$corner" : "amethyst_ni_${mode}_$corner"}]
    write_timing_model -library_name $name -cell_name amethyst_ni $out/$name.lib
    if {$corner eq "slow" && $mode eq "func"} {
        write_abstract_lef -bloat_occupied_layers $out/amethyst_ni.lef
    }
    exit
}

# constraints as the timer holds them
set held $out/amethyst_ni_${mode}_$corner.held.sdc
write_sdc -no_timestamp $held
set file [open $held]
set text [read $file]
close $file

# The port budgets count from a register's clock arrival (-reference_pin), which the chip can't
# see. We add that arrival to each delay as the timer takes it: the late one for a maximum input
# and output delay, the early one for a minimum.
proc clock_arrival {pin} {
    with_output_to_variable report [list report_arrival $pin]
    if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $report -> early late]} {
        error "views: no rising clock arrival at $pin"
    }
    dict create -min $early -max $late
}

set arrivals {}
foreach {match pin} [regexp -all -inline {\-reference_pin \[get_pins \{(\S+)\}\]} $text] {
    if {![dict exists $arrivals $pin]} {
        dict set arrivals $pin [clock_arrival $pin]
    }
}

set divided_ports {}
set lines {}
foreach statement [regexp -all -inline {(?:[^\n]|\\\n)+} $text] {
    set line [string map [list "\\\n" ""] $statement]
    if {[regexp {^set_(input|output)_delay ([-0-9.]+) -clock \[get_clocks \{(\S+)\}\] (-min|-max) (.*)-reference_pin \[get_pins \{(\S+)\}\] (\[get_ports \{\S+\}\])$} \
            $line -> direction delay clock side options pin port]} {
        set arrival [dict get $arrivals $pin $side]
        set delay [expr {$direction eq "input" ? $delay + $arrival : $delay - $arrival}]

        # The timing view has one clock pin, so cfg_clk's ports are timed on clk, every other edge.
        if {$clock eq "cfg_clk"} {
            dict set divided_ports $direction $port 1
            set clock clk
        }
        lappend lines [format "set_%s_delay %.2f -clock \[get_clocks {%s}\] %s %s%s" $direction $delay $clock $side $options $port]
        continue
    }

    if {[regexp {^set_(input|output)_delay } $line]} {
        error "views: a port delay without a reference register: $line"
    }

    # Only ports and the clk clock stay, because the timing view has no inner pins.
    if {[string match "*get_pins*" $line] || [string match "*cfg_clk*" $line]} {
        continue
    }
    lappend lines $statement
    if {[string match "current_design*" $line]} {
        lappend lines "# $mode constraints at the $corner corner. Each port budget counts from the clock arrival at"
        lappend lines "# the register nearest the mean arrival (ps, below). Input delays add the late arrival to a"
        lappend lines "# maximum and the early one to a minimum, and output delays subtract them."
        dict for {pin times} $arrivals {
            lappend lines [format "#   %s: early %.2f, late %.2f" $pin [dict get $times -min] [dict get $times -max]]
        }
    }
}

# AXI4-Lite on clk
# The master samples and launches only at cfg_clk edges, which cfg_phase marks, so these ports
# have two clk periods for setup and none added for hold.
if {[dict size $divided_ports]} {
    lappend lines "" "# cfg_clk ports: two clk periods, as cfg_phase marks the edges"
    foreach {direction from} {input -from output -to} {
        set ports [join [dict keys [dict get $divided_ports $direction]]]
        lappend lines "set_multicycle_path 2 -setup $from \[list $ports\]"
        lappend lines "set_multicycle_path 1 -hold $from \[list $ports\]"
    }
}

set file [open $out/amethyst_ni_${mode}_$corner.sdc w]
puts $file [join $lines \n]
close $file
file delete $held
