# Static IR drop of one routed level per rail at the virus activity, with its drop map

set platform $::env(PLATFORM_DIR)
set out $::env(IR_OUT)
file delete -force $out/busiest_copy
file mkdir $out
set top_level [info exists ::env(COPIES)]

# The nets of every scope of an activity file, as a dict of scope to {name toggles high}, with the
# window's length and its time unit in seconds. The simulator writes one net to a line, nested in
# INSTANCE and NET groups.
proc read_activity {file_name} {
    set channel [open $file_name]
    set path {}
    set groups {}
    set scopes {}
    set duration ""
    set unit ""
    set units {s 1 ms 1e-3 us 1e-6 ns 1e-9 ps 1e-12 fs 1e-15}
    while {[gets $channel line] >= 0} {
        set line [string trim $line]
        if {[regexp {^\(TIMESCALE\s+(\d+)\s*(\w+)\s*\)$} $line -> count unit_name]} {
            set unit [expr {$count * [dict get $units $unit_name]}]
        } elseif {[regexp {^\(DURATION\s+(\S+)\s*\)$} $line -> duration]} {
        } elseif {[regexp {^\(INSTANCE\s+(\S+)$} $line -> name]} {
            lappend path $name
            lappend groups instance
        } elseif {$line eq "(NET"} {
            lappend groups net
        } elseif {$line eq ")"} {
            if {[lindex $groups end] eq "instance"} {
                set path [lrange $path 0 end-1]
            }
            set groups [lrange $groups 0 end-1]
        } elseif {[lindex $groups end] eq "net"} {
            if {![regexp {^\((\S+)\s.*\(T1\s+(\d+)\).*\(TC\s+(\d+)\)} $line -> name high toggles]} {
                close $channel
                error "ir_map: unreadable activity line: $line"
            }
            dict lappend scopes [join $path /] [list [string map {\\ {}} $name] $toggles $high]
        }
    }
    close $channel
    if {$duration eq "" || $unit eq "" || $duration <= 0} {
        error "ir_map: $file_name has no duration or time scale"
    }
    return [list $scopes $duration $unit]
}

# Sets the activity of every pin and input port from the nets of one scope, and fails unless
# the scope and the layout have the same nets. Returns the count of nets to cells.
proc annotate {nets duration unit} {
    set window [expr {$duration * $unit / [sta::time_ui_sta 1.0]}]
    set annotated 0
    set missing {}
    set ports {}
    foreach entry $nets {
        lassign $entry name toggles high
        set net [get_nets -quiet $name]
        if {$net eq ""} {
            lappend missing $name
            continue
        }
        set density [expr {$toggles / $window}]
        set duty [expr {double($high) / $duration}]
        set pins [get_pins -quiet -of_objects $net]
        if {[llength $pins]} {
            set_power_activity -pins $pins -density $density -duty $duty
            incr annotated
        }
        dict set ports $name [list $density $duty]
    }
    foreach port [all_inputs -no_clocks] {
        set name [get_full_name $port]
        if {![dict exists $ports $name]} {
            lappend missing $name
            continue
        }
        lassign [dict get $ports $name] density duty
        set_power_activity -input_ports $port -density $density -duty $duty
    }
    set cell_nets 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]]} {
            incr cell_nets
        }
    }
    if {[llength $missing]} {
        error "ir_map: [llength $missing] nets are in only one of the activity file and the layout, such as [lrange $missing 0 4]"
    }
    if {$annotated != $cell_nets} {
        error "ir_map: [expr {$cell_nets - $annotated}] nets to cells have no activity"
    }
    return $annotated
}

# technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
if {$top_level} {
    read_lef $::env(TILE_LEF)
}

# typical corner, where power is judged
set libraries [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{RVT,LVT,SLVT}_TT_nldm_2*.lib*]]
foreach library $libraries {
    read_liberty $library
}
if {$top_level} {
    read_liberty $::env(TILE_LIB)
}
if {![regexp {nom_voltage\s*:\s*([0-9.]+)} [exec sh -c "zcat -f [lindex $libraries 0] | grep -m 1 nom_voltage"] -> supply]} {
    error "ir_map: no supply voltage in [lindex $libraries 0]"
}

read_def $::env(DEF)
read_sdc $::env(SDC)
read_spef $::env(SPEF)

# virus activity, net by net
lassign [read_activity $::env(SAIF)] activity duration unit
if {![dict exists $activity $::env(SAIF_SCOPE)]} {
    error "ir_map: $::env(SAIF) has no nets in $::env(SAIF_SCOPE)"
}
set annotated [annotate [dict get $activity $::env(SAIF_SCOPE)] $duration $unit]
puts [format "Activity: %d nets to cells from %s, over %.1f ns" $annotated $::env(SAIF) [expr {$duration * $unit * 1e9}]]
set block [ord::get_db_block]

# A cell with no Liberty view would draw nothing.
set unmodelled {}
foreach master [lsort -unique [lmap inst [$block getInsts] { [$inst getMaster] getName }]] {
    set signals [lmap term [[[ord::get_db] findMaster $master] getMTerms] {
        expr {[$term getSigType] in {POWER GROUND} ? [continue] : [$term getName]}
    }]
    if {[llength $signals] && ![llength [get_lib_cells -quiet */$master]]} {
        lappend unmodelled $master
    }
}
if {[llength $unmodelled]} {
    error "ir_map: no Liberty view of [join $unmodelled {, }]"
}

# power at the virus activity
report_power > $out/power.rpt
set power [sta::design_power [sta::cmd_scene]]
set total_power [lindex $power 3]
set macro_power [lindex $power 19]
set own_power [expr {$total_power - $macro_power}]
if {!($own_power > 0)} {
    error "ir_map: no power at the virus activity"
}

# Each tile copy draws its own power in the top's virus run, as the tile's run measured it from
# the same activity file. The solver adds a power given to an instance to what its Liberty view
# draws, so the view must draw none.
if {$macro_power != 0} {
    error "ir_map: the tile's Liberty view draws [expr {$macro_power * 1e3}] mW, which would be counted twice"
}
set tiles {}
set copies_power 0
if {$top_level} {
    set copies {}
    set channel [open $::env(COPIES)]
    foreach line [split [string trim [read $channel]] \n] {
        if {![regexp {^(\S+)\s+(\S+)$} [string trim $line] -> name power] || ![string is double -strict $power]
                || !($power > 0) || [dict exists $copies $name]} {
            close $channel
            error "ir_map: unreadable copy power in $::env(COPIES): $line"
        }
        dict set copies $name $power
    }
    close $channel
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "ni_tile"} continue
        set name [$inst getName]
        if {![dict exists $copies $name]} {
            error "ir_map: $::env(COPIES) gives no power for the tile copy $name"
        }
        set_pdnsim_inst_power -inst $name -power [dict get $copies $name]
        set copies_power [expr {$copies_power + [dict get $copies $name]}]
        lappend tiles $inst
    }
    if {![llength $tiles]} {
        error "ir_map: no ni_tile instance in $::env(DEF)"
    }
    if {[llength $tiles] != [dict size $copies]} {
        error "ir_map: $::env(COPIES) has [dict size $copies] copies and $::env(DEF) [llength $tiles]"
    }
    puts [format "Copies: %d in %s, %.3f mW together" [llength $tiles] $::env(COPIES) [expr {$copies_power * 1e3}]]
}
set analysed_power [expr {$own_power + $copies_power}]

# Sheet resistance (ohm a square) is the kit's resistance per micron times the layer's minimum
# width, and cuts take the kit's figure for one cut. The kit gives M8 and M9 none, so they take M7's.
set tech [ord::get_db_tech]
foreach {layer ohms} {M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.380 M7 0.401 M8 0.401 M9 0.401
        V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
    [$tech findLayer $layer] setResistance $ohms
}
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0

# Feed points: the top takes its bumps on the M9 straps, each a square of the strap's width. The
# tile is fed over its own supply pins, where the top's grid lands.
set sources {}
if {$top_level} {
    set channel [open $::env(SOURCES)]
    set sources [split [string trim [read $channel]] \n]
    close $channel
}
foreach net_name {VDD VSS} {
    set options {}
    if {$top_level} {
        set net [$block findNet $net_name]
        set straps {}
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia]} {
                    lappend straps [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
        set vsrc $out/$net_name.vsrc
        set channel [open $vsrc w]
        set count 0
        foreach line $sources {
            lassign $line source_net layer x y
            if {$source_net ne $net_name} continue
            set dbu_x [expr {round($x * [$block getDbUnitsPerMicron])}]
            set dbu_y [expr {round($y * [$block getDbUnitsPerMicron])}]
            set width ""
            foreach strap $straps {
                lassign $strap strap_layer x_min y_min x_max y_max
                if {$strap_layer eq $layer && $x_min <= $dbu_x && $dbu_x <= $x_max && $y_min <= $dbu_y && $dbu_y <= $y_max} {
                    set width [expr {min($x_max - $x_min, $y_max - $y_min) / double([$block getDbUnitsPerMicron])}]
                    break
                }
            }
            if {$width eq ""} {
                error "ir_map: the feed point $line is on no $layer strap of $net_name"
            }
            puts $channel [format "%.3f,%.3f,%.3f,%s" $x $y $width [expr {$net_name eq "VDD" ? $supply : 0}]]
            incr count
        }
        close $channel
        if {!$count} {
            error "ir_map: no feed point for $net_name in $::env(SOURCES)"
        }
        puts "Feed points: $count for $net_name"
        set options [list -vsrc $vsrc]
    }
    analyze_power_grid -net $net_name -voltage_file $out/$net_name.voltage.csv {*}$options

    # The top's drop on its M7 straps, which feed the tiles' M6 supply pins, in 1 um bins. The
    # pins themselves are left out, because the solver draws each copy's current through one node
    # of its own, whose drop shows on some pin shapes.
    if {$top_level} {
        gui::set_heatmap IRDrop Net $net_name
        gui::set_heatmap IRDrop Layer M7
        gui::set_heatmap IRDrop GridX 1.0
        gui::set_heatmap IRDrop GridY 1.0
        gui::set_heatmap IRDrop rebuild
        gui::dump_heatmap IRDrop $out/$net_name.M7.csv
    }
}

# outline, tile copies and figures for the map
set microns [expr {double([$block getDbUnitsPerMicron])}]
set channel [open $out/layout.txt w]
set points [[$block getDieAreaPolygon] getPoints]
set outline {}
for {set index 0} {$index < [$points size]} {incr index} {
    set point [$points get $index]
    lappend outline [format "%.3f %.3f" [expr {[$point getX] / $microns}] [expr {[$point getY] / $microns}]]
}
puts $channel "outline [join $outline]"
foreach inst $tiles {
    set box [$inst getBBox]
    puts $channel [format "tile %s %s %.3f %.3f %.3f %.3f" [$inst getName] [$inst getOrient] \
        [expr {[$box xMin] / $microns}] [expr {[$box yMin] / $microns}] \
        [expr {[$box xMax] / $microns}] [expr {[$box yMax] / $microns}]]
}
close $channel

# Power of each tile copy in the top's own virus run, and the tile's drop at the busiest copy's
# activity, which the combined map takes in place of the tile's own virus
if {[info exists ::env(COPIES_SAIF)]} {
    lassign [read_activity $::env(COPIES_SAIF)] copies duration unit
    set channel [open $out/copies.txt w]
    set count 0
    set busiest ""
    set busiest_power 0
    dict for {scope nets} $copies {
        if {[file dirname $scope] ne $::env(COPIES_SCOPE)} continue
        annotate $nets $duration $unit
        set power [lindex [sta::design_power [sta::cmd_scene]] 3]
        puts $channel "[file tail $scope] $power"
        incr count
        if {$power > $busiest_power} {
            set busiest $scope
            set busiest_power $power
        }
    }
    close $channel
    if {$busiest eq ""} {
        error "ir_map: $::env(COPIES_SAIF) has no scope under $::env(COPIES_SCOPE)"
    }
    puts "Copies: $count in $::env(COPIES_SAIF), busiest [file tail $busiest]"

    set copy_out $out/busiest_copy
    file mkdir $copy_out
    annotate [dict get $copies $busiest] $duration $unit
    foreach net_name {VDD VSS} {
        analyze_power_grid -net $net_name -voltage_file $copy_out/$net_name.voltage.csv
    }
    file copy -force $out/layout.txt $copy_out/layout.txt
    set channel [open $copy_out/summary.txt w]
    puts $channel "supply_v $supply"
    puts $channel "power_w $busiest_power"
    puts $channel "own_power_w $busiest_power"
    puts $channel "tiles 0"
    close $channel
    puts [format "Power: %.3f mW at the activity of %s" [expr {$busiest_power * 1e3}] [file tail $busiest]]
}

set channel [open $out/summary.txt w]
puts $channel "supply_v $supply"
puts $channel "power_w $analysed_power"
puts $channel "own_power_w $own_power"
puts $channel "tiles [llength $tiles]"
close $channel
puts [format "Power: %.3f mW, %.3f mW of it in the level's own cells" [expr {$analysed_power * 1e3}] [expr {$own_power * 1e3}]]
