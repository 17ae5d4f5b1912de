# Tile clock pins against the top's registers, for the ECO stage on the routed top

# A tile's registers arrive at its clock pin's arrival plus the mean insertion delay that its
# slow view gives. The tree builder balances them against the top's registers on estimated wires,
# and the routed tree leaves some tiles 15 to 30 ps early at the slow corner. On the extracted
# wires, each tile clock pin that is early by more than half a buffer's delay gets a buffer.
# One BUFx4 before a tile pin adds about 40 ps at the slow corner and 20 ps at the fast one.
source /opt/signoff/sdc.tcl

proc clock_arrival_at {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
    if {![regexp {\(clk \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
        error "no clk arrival at [get_full_name $pin] at $corner"
    }
    return [expr {($early + $late) / 2.0}]
}

proc view_insertion_delay {library slew} {
    set handle [open $library]
    set text [read $handle]
    close $handle
    set total 0.0
    foreach side {min max} {
        set pattern "timing_type : ${side}_clock_tree_path;\\s*cell_rise\\((\\w+)\\) \\x7b\\s*values\\(\"(\[^\"\]+)\""
        if {![regexp $pattern $text -> template values]} {
            error "no ${side}_clock_tree_path in $library"
        }
        if {![regexp "lu_table_template\\($template\\) \\x7b\[^\\x7d\]*index_1\\(\"(\[^\"\]+)\"" $text -> index]} {
            error "no template $template in $library"
        }
        set slews [split $index ,]
        set delays [split $values ,]
        set delay [lindex $delays end]
        for {set i 1} {$i < [llength $slews]} {incr i} {
            if {$slew <= [lindex $slews $i]} {
                set low [lindex $slews $i-1]
                set share [expr {($slew - $low) / ([lindex $slews $i] - $low)}]
                set delay [expr {[lindex $delays $i-1] + $share * ([lindex $delays $i] - [lindex $delays $i-1])}]
                break
            }
        }
        set total [expr {$total + $delay}]
    }
    return [expr {$total / 2.0}]
}

proc tile_clock_view {} {
    foreach library $::env(WC_LIB_FILES) {
        if {[string match */ni_tile_slow.lib $library]} {
            return $library
        }
    }
    error "no ni_tile slow view in WC_LIB_FILES"
}

# {tile ps}: how early each tile's registers arrive against the top's at the slow corner
proc tile_clock_offsets {} {
    set ::clock_tree_built 1
    set view [tile_clock_view]
    set top_mean [mean_clock_arrival clk WC]
    set offsets {}
    foreach tile [lsort [lmap cell [get_cells -filter "ref_name == ni_tile" *] { get_full_name $cell }]] {
        set pin [get_pins $tile/clk]
        set tile_mean [expr {[clock_arrival_at $pin WC] + [view_insertion_delay $view [get_property $pin slew_max]]}]
        dict set offsets $tile [expr {$top_mean - $tile_mean}]
        puts [format "Tile clock %s: registers %.1f ps, top's registers %.1f ps, %.1f ps early" $tile $tile_mean $top_mean \
            [expr {$top_mean - $tile_mean}]]
    }
    return $offsets
}

set tile_clock_threshold 20.0

proc eco_clock_misses {} {
    set misses 0
    dict for {tile early} [tile_clock_offsets] {
        if {$early > $::tile_clock_threshold} {
            incr misses
        }
    }
    return $misses
}

proc eco_clock_repair {} {
    set count [llength [get_cells -quiet tile_clock_*]]
    dict for {tile early} [tile_clock_offsets] {
        if {$early <= $::tile_clock_threshold} continue
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [list [get_pins $tile/clk]] \
            -buffer_name tile_clock_$count -net_name tile_clock_net_$count
        incr count
    }
    set_dont_touch [get_cells -quiet tile_clock_*]
    puts "ECO: [llength [get_cells -quiet tile_clock_*]] tile clock buffers"
}
