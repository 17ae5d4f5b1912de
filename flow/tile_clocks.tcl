# Skew of the routed tile at the slow corner, for the ECO stage

# The skew figure takes the early arrival at the earliest register and the late one at the latest,
# about 22 ps beyond the mid arrivals' spread on release 1.5's tree with every derate at 1.0 (cause
# not found). The tree can move only that spread. While it is above TILE_CLOCK_SPREAD, the driver of
# the earliest leaf net goes one size down and that of the latest one size up, one step a round.
set clock_spread $::env(TILE_CLOCK_SPREAD)
set clock_rounds 4
set clock_sizes {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}

proc clock_arrival_at {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
    if {![regexp {\(clk \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
        error "no clock arrival at [get_full_name $pin] at $corner"
    }
    return [expr {($early + $late) / 2.0}]
}

# {earliest_net earliest latest_net latest} over the registers' mid arrivals at the slow corner
proc clock_extremes {} {
    set ::clock_tree_built 1
    set low ""
    set high ""
    foreach pin [all_registers -clock_pins] {
        set name [get_full_name [$pin instance]]
        # tied-off spare flops have no clock
        if {[string match spare_*_flop $name]} continue
        set arrival [clock_arrival_at $pin WC]
        set net [get_full_name [get_nets -of_objects $pin]]
        if {$low eq "" || $arrival < [lindex $low 1]} {
            set low [list $net $arrival]
        }
        if {$high eq "" || $arrival > [lindex $high 1]} {
            set high [list $net $arrival]
        }
    }
    if {$low eq ""} {
        error "no register clock pins"
    }
    puts [format "Clock spread: %.1f ps, earliest %s %.1f ps, latest %s %.1f ps at the slow corner" \
        [expr {[lindex $high 1] - [lindex $low 1]}] {*}$low {*}$high]
    return [concat $low $high]
}

proc eco_clock_misses {} {
    lassign [clock_extremes] - low - high
    return [expr {$high - $low > $::clock_spread}]
}

# The buffer that drives a leaf net, and its size one step down or up, or "" at the end of the list
proc clock_resize {net step} {
    set driver [get_pins -of_objects [get_nets $net] -filter "direction == output"]
    if {[llength $driver] != 1} {
        error "leaf net $net has [llength $driver] drivers"
    }
    set cell [get_cells -of_objects $driver]
    set index [lsearch -exact $::clock_sizes [get_property $cell ref_name]]
    if {$index < 0} {
        return ""
    }
    set size [lindex $::clock_sizes [expr {$index + $step}]]
    if {$size eq ""} {
        return ""
    }
    return [list $cell $size]
}

proc eco_clock_repair {} {
    set resized 0
    for {set round 1} {$round <= $::clock_rounds} {incr round} {
        lassign [clock_extremes] low_net low high_net high
        if {$high - $low <= $::clock_spread} break
        set changed 0
        foreach {net step} [list $low_net -1 $high_net 1] {
            set change [clock_resize $net $step]
            if {$change eq ""} continue
            lassign $change cell size
            set old [get_property $cell ref_name]
            replace_cell $cell [get_lib_cells */$size]
            set_dont_touch $cell
            puts "Clock round $round: [get_full_name $cell] on $net from $old to $size"
            incr resized
            incr changed
        }
        if {!$changed} break
    }
    clock_extremes
    puts "ECO: clock buffers resized, $resized"
}
