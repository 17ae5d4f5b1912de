# Clock balance of the routed top across its sink groups, for the ECO stage

# The tree builder balances the top on estimated wires, and the routed tree leaves some tiles,
# lockup latches and leaves of the top early at the slow corner. The reference is the latest
# group's mean at the first measurement, and it stays fixed, so that raised groups can't pull it
# up. A tile's registers spread by its view's shortest and longest clock-tree path around the mean.
#
# The window is 52 ps, not the 80 ps that we aim at. The skew figure takes the early arrival at
# the earliest pin and the late arrival at the latest, and on release 1.2's layout these lie 9 to
# 14 ps either side of the midway arrival that we measure here.
source /opt/signoff/sdc.tcl

set clock_window 52.0
set clock_rounds 3
set clock_buffer BUFx2_ASAP7_75t_R
set clock_reference ""

proc clock_arrival_at {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
    if {![regexp {\((?:clk|cfg_clk) \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
        error "no clock arrival at [get_full_name $pin] at $corner"
    }
    return [expr {($early + $late) / 2.0}]
}

# {shortest longest} clock-tree path of a tile view at the given slew
proc view_clock_paths {library slew} {
    set handle [open $library]
    set text [read $handle]
    close $handle
    set paths {}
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
        lappend paths $delay
    }
    return $paths
}

proc tile_clock_view {} {
    foreach library $::env(WC_LIB_FILES) {
        if {[string match */ni_tile_slow.lib $library]} {
            return $library
        }
    }
    error "no ni_tile slow view in WC_LIB_FILES"
}

# {name {kind pins earliest mean}} at the slow corner: each tile by its view, each lockup latch,
# and each leaf net of the top's tree by the mean of its registers, which is also its earliest.
# Clock gates and the divider are no sinks.
proc clock_groups {} {
    set ::clock_tree_built 1
    set view [tile_clock_view]
    set groups [dict create]
    foreach tile [lsort [lmap cell [get_cells -filter "ref_name == ni_tile" *] { get_full_name $cell }]] {
        set pin [get_pins $tile/clk]
        set arrival [clock_arrival_at $pin WC]
        lassign [view_clock_paths $view [get_property $pin slew_max]] shortest longest
        dict set groups $tile [list tile [list $pin] [expr {$arrival + $shortest}] [expr {$arrival + ($shortest + $longest) / 2.0}]]
    }

    set members [dict create]
    set kinds [dict create]
    foreach pin [all_registers -clock_pins] {
        set cell [$pin instance]
        if {[get_property $cell is_macro]} continue
        if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} continue
        set name [get_full_name $cell]
        # tied-off spare flops have no clock
        if {[string match spare_*_flop $name]} continue
        if {[string match scan_lockup_* $name]} {
            set group $name
            dict set kinds $group latch
        } else {
            set group [get_full_name [get_nets -of_objects $pin]]
            dict set kinds $group leaf
        }
        dict lappend members $group $pin
    }
    dict for {group pins} $members {
        set mean [expr {[tcl::mathop::+ {*}[lmap pin $pins { clock_arrival_at $pin WC }]] / [llength $pins]}]
        dict set groups $group [list [dict get $kinds $group] $pins $mean $mean]
    }
    return $groups
}

# {name {kind pins gap}}: the groups to raise, with how far their earliest registers lie before
# the reference
proc clock_early_groups {groups} {
    set latest ""
    set last 0.0
    dict for {name group} $groups {
        if {$latest eq "" || [lindex $group 3] > $last} {
            set latest $name
            set last [lindex $group 3]
        }
    }
    if {$::clock_reference eq ""} {
        set ::clock_reference $last
    }
    set early [dict create]
    dict for {name group} $groups {
        lassign $group kind pins earliest
        if {$earliest < $::clock_reference - $::clock_window} {
            dict set early $name [list $kind $pins [expr {$::clock_reference - $earliest}]]
        }
    }
    set firsts [lmap group [dict values $groups] { lindex $group 2 }]
    puts [format "Clock groups: %d, earliest %.1f ps, latest %s %.1f ps, reference %.1f ps at the slow corner, %d to raise" \
        [dict size $groups] [tcl::mathfunc::min {*}$firsts] $latest $last $::clock_reference [dict size $early]]
    return $early
}

proc eco_clock_misses {} {
    return [dict size [clock_early_groups [clock_groups]]]
}

# Hold at the D pin of a lockup latch, the worst of both corners. The layout's constraints leave
# scan_en free, so the tile-to-latch link of shift is timed here as it is in shift.
proc latch_hold_slack {latch} {
    set slack [get_property [get_pins $latch/D] slack_min]
    if {![string is double -strict $slack]} {
        error "no hold slack at $latch/D"
    }
    return $slack
}

# {load_pins buffer_cell} for a tile. A buffer of its own drives each tile's clock pin in release
# 1.2, with a sharp edge that keeps the view's insertion delay low, and the new BUFx2 goes ahead of
# it. Put before the pin itself, a BUFx2 added about 50 ps at the slow corner, most of it through
# the slower edge at the pin, so a tile without such a buffer gets a BUFx4 at its pin.
proc tile_clock_entry {pin} {
    set net [get_nets -of_objects $pin]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    if {[llength $driver] == 1 && [llength $loads] == 1} {
        set cell [get_cells -of_objects $driver]
        set inputs [get_pins -of_objects $cell -filter "direction == input"]
        if {[string match BUF* [get_property $cell ref_name]] && [llength $inputs] == 1} {
            return [list $inputs $::clock_buffer]
        }
    }
    return [list [list $pin] BUFx4_ASAP7_75t_R]
}

# The port budgets of the flow's constraints count from the register that the flow found nearest
# the mean arrival at its tree, and routing left that register about 15 ps after the mean at the
# slow corner. Sign-off takes the register nearest the mean of the final layout, which the new
# buffers move. We add each port's delays against that register as well, so that the repairs that
# follow read the tiles' core inputs no better than sign-off does.
proc clock_port_reference {} {
    set handle [open $::env(RESULTS_DIR)/6_final.sdc]
    set lines [split [read $handle] \n]
    close $handle
    set pattern {^set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\] .*-reference_pin \[get_pins \{([^\}]+)\}\] (\[get_ports .*\])$}
    set moved [dict create]
    set changed [dict create]
    set delays {}
    foreach line $lines {
        if {![regexp $pattern $line -> direction clock old ports]} continue
        if {![dict exists $moved $old]} {
            set words [at_mean_arrival $clock]
            set index [lsearch -exact $words -reference_pin]
            if {$index < 0} {
                error "no register nearest the mean arrival of $clock"
            }
            set new [get_full_name [lindex $words $index+1]]
            dict set moved $old $new
            puts "Clock port reference $clock: $old, now $new"
        }
        set new [dict get $moved $old]
        set key [list $direction $clock $ports]
        lappend delays [list $key [string map [list "\{$old\}" "\{$new\}"] $line]]
        if {$new ne $old} {
            dict set changed $key 1
        }
    }

    # A port's old delays go first, since the repairs would otherwise meet both references where
    # sign-off reads only the new one; every delay of such a port is then set again.
    dict for {key value} $changed {
        lassign $key direction clock ports
        eval unset_${direction}_delay -clock $clock $ports
    }
    set count 0
    foreach entry $delays {
        lassign $entry key line
        if {![dict exists $changed $key]} continue
        eval $line
        incr count
    }
    puts "Clock port reference: $count port delays set again on [dict size $changed] ports"
}

proc eco_clock_repair {} {
    set added [dict create tile 0 latch 0 leaf 0]
    set latch_buffers [dict create]
    for {set round 1} {$round <= $::clock_rounds} {incr round} {
        set early [clock_early_groups [clock_groups]]
        if {![dict size $early]} break
        dict for {name group} $early {
            lassign $group kind pins gap
            set cell $::clock_buffer
            set held {}
            if {$kind eq "tile"} {
                lassign [tile_clock_entry [lindex $pins 0]] pins cell
                set held [get_cells -of_objects $pins]
                unset_dont_touch $held
            }
            set buffer [insert_buffer -buffer_cell $cell -load_pins $pins \
                -buffer_name ${kind}_clock_ -net_name ${kind}_clock_net_]
            set_dont_touch [concat $buffer $held]
            dict incr added $kind
            if {$kind eq "latch"} {
                dict lappend latch_buffers $name [get_full_name $buffer]
            }
            puts [format "Clock round %d: %s %s, %.1f ps before the reference, %s" $round $kind $name $gap [get_full_name $buffer]]
        }
    }

    # A later latch clock takes hold from the tile flop that launches into the latch. A latch keeps
    # its buffers only while its D pin holds the stage's hold margin.
    dict for {latch buffers} $latch_buffers {
        set slack [latch_hold_slack $latch]
        if {$slack >= $::env(ECO_HOLD_MARGIN)} {
            puts [format "Clock latch %s: hold %.1f ps with %d buffers, kept" $latch $slack [llength $buffers]]
            continue
        }
        # remove_buffers with no instance strips every buffer of the design
        foreach buffer [lreverse $buffers] {
            set cell [get_cells -quiet $buffer]
            if {[llength $cell] != 1} {
                error "latch clock buffer $buffer not found"
            }
            unset_dont_touch $cell
            remove_buffers $cell
            dict incr added latch -1
        }
        puts [format "Clock latch %s: hold %.1f ps with %d buffers, removed, %.1f ps without" $latch $slack \
            [llength $buffers] [latch_hold_slack $latch]]
    }
    clock_early_groups [clock_groups]
    clock_port_reference
    puts "ECO: clock buffers added, [dict get $added tile] tile, [dict get $added latch] latch, [dict get $added leaf] leaf"
}
