# Flat timing of amethyst_ni, every tile copy with its own netlist and parasitics
# sta -no_init -exit scripts/flat_timing.tcl, with the settings in the environment (flow/hierarchy.mk)

proc fail {text} {
    puts "flat_timing: FAIL, $text"
    exit 1
}

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
    return $::env($name)
}

proc slurp {path} {
    if {![file readable $path]} {
        fail "can't read $path"
    }
    set handle [open $path]
    set text [read $handle]
    close $handle
    return $text
}

proc lap {text} {
    puts "flat_timing: $text at [expr {[clock seconds] - $::start_time}] s"
}

# ASAP7 Liberty of one corner
# The kit's clock gates carry a when condition on the CLK to GCLK fall arc, which the sign-off
# timing reads without. We blank that line in a run-time copy of the sequential libraries, so
# that both time the same arcs.
proc read_corner_liberty {corner work} {
    set library_dir [setting FLOW_HOME]/platforms/asap7/lib/NLDM
    file mkdir $work/liberty
    foreach vt {RVT LVT SLVT} {
        foreach group {AO INVBUF OA SIMPLE SEQ} {
            set found [lsort [glob -nocomplain $library_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]]
            if {![llength $found]} {
                fail "no $group $vt library for $corner in $library_dir"
            }
            set path [lindex $found 0]
            if {$group eq "SEQ"} {
                set copy $work/liberty/[file tail $path]
                set lines [split [slurp $path] \n]
                set previous ""
                set handle [open $copy w]
                foreach line $lines {
                    if {[string match "*timing_type : combinational_fall;*" $previous]
                            && [string match {*when : "(ENA) + (!ENA \* SE)";*} $line]} {
                        puts $handle ""
                    } else {
                        puts $handle $line
                    }
                    set previous $line
                }
                close $handle
                set path $copy
            }
            read_liberty $path
        }
    }
}

# SPEF name map, from *N to the name
proc spef_name_map {text} {
    set names [dict create]
    set start [string first "\n*NAME_MAP" $text]
    if {$start < 0} {
        return $names
    }
    set end [string first "\n*D_NET " $text $start]
    foreach line [split [string range $text $start $end] \n] {
        if {[regexp {^(\*\d+)\s+(\S+)} $line -> key name]} {
            dict set names $key $name
        }
    }
    return $names
}

proc spef_expand {line names} {
    set words {}
    foreach word [regexp -all -inline {\S+} $line] {
        if {[regexp {^(\*\d+)(:.*)?$} $word -> key rest] && [dict exists $names $key]} {
            set word [dict get $names $key]$rest
        }
        lappend words $word
    }
    return $words
}

# One *D_NET block as {net conn caps resistors}, names expanded. Each cap is {node value} or
# {node other value}, each resistor {node node value}.
proc spef_net {block names} {
    set net ""
    set conn {}
    set caps {}
    set resistors {}
    set section ""
    foreach line [split $block \n] {
        set words [spef_expand $line $names]
        if {![llength $words]} continue
        switch -- [lindex $words 0] {
            *D_NET { set net [lindex $words 1] }
            *CONN - *CAP - *RES { set section [lindex $words 0] }
            *END { break }
            default {
                switch -- $section {
                    *CONN { lappend conn $words }
                    *CAP { lappend caps [lrange $words 1 end] }
                    *RES { lappend resistors [lrange $words 1 end] }
                }
            }
        }
    }
    return [list $net $conn $caps $resistors]
}

# header lines up to the name map, which both levels must share for the units
proc spef_header {text} {
    set end [string first "\n*NAME_MAP" $text]
    if {$end < 0} {
        set end [string first "\n*PORTS" $text]
    }
    if {$end < 0} {
        set end [string first "\n*D_NET " $text]
    }
    return [string range $text 0 $end]
}

# The top's parasitics stop at each tile pin and the tile's start at its port, and OpenSTA keys
# a net's parasitics to its highest net, so read_spef -path leaves every net across the boundary
# without its inner part. We join the two halves of those nets into one SPEF, read last, that
# replaces the top's half. The tile's port node becomes the top's tile pin node, the port net's
# own nodes are renumbered into the top net, and its pins take the copy's path.
proc write_boundary_spef {top_path tile_path path} {
    set top [slurp $top_path]
    set tile [slurp $tile_path]
    set header [spef_header $top]
    foreach unit {T_UNIT C_UNIT R_UNIT} {
        regexp "\\*$unit\\s+(\[^\n\]+)" $header -> top_unit
        if {![regexp "\\*$unit\\s+(\[^\n\]+)" [spef_header $tile] -> tile_unit] || $tile_unit ne $top_unit} {
            fail "the tile's SPEF and the top's differ in $unit"
        }
    }

    # tile port nets
    set tile_names [spef_name_map $tile]
    set ports [dict create]
    set position [string first "\n*D_NET " $tile]
    while {[set position [string first "\n*P " $tile $position]] >= 0} {
        set start [string last "\n*D_NET " $tile $position]
        set end [string first "\n*END" $tile $position]
        set position $end
        lassign [spef_net [string range $tile $start $end] $tile_names] net conn caps resistors
        set names [lmap words $conn { if {[lindex $words 0] ne "*P"} continue; lindex $words 1 }]
        foreach port $names {
            if {[llength $names] > 1} {
                dict set ports $port feedthrough
            } else {
                dict set ports $port [list $net $conn $caps $resistors]
            }
        }
    }

    # top nets that reach a tile pin, whose connection names the tile as its cell
    set top_names [spef_name_map $top]
    set copies {}
    set blocks {}
    set position 0
    while {[set position [string first " *D ni_tile\n" $top $position]] >= 0} {
        set line [string range $top [string last "\n" $top $position]+1 $position]
        if {[regexp {^\*I (\S+):\S+ } $line -> token]} {
            set copy [expr {[dict exists $top_names $token] ? [dict get $top_names $token] : $token}]
            if {$copy ni $copies} {
                lappend copies $copy
            }
            dict set blocks [string last "\n*D_NET " $top $position] 1
        }
        incr position
    }
    if {![llength $copies]} {
        fail "$top_path connects no ni_tile pin"
    }

    set handle [open $path w]
    puts $handle [string trimright $header]
    puts $handle ""
    set joined 0
    foreach start [lsort -integer [dict keys $blocks]] {
        set end [string first "\n*END" $top $start]
        lassign [spef_net [string range $top $start $end] $top_names] net conn caps resistors
        set offset 0
        foreach words $conn {
            if {[lindex $words 0] ne "*I" || ![regexp {^(.*):([^:]+)$} [lindex $words 1] -> copy port]} continue
            if {$copy ni $copies || ![dict exists $ports $port]} continue
            if {[dict get $ports $port] eq "feedthrough"} {
                fail "tile port $port shares its net with another port, which this join does not handle"
            }
            lassign [dict get $ports $port] inner_net inner_conn inner_caps inner_resistors
            incr offset 1000000

            # tile node name as seen from the top
            set renamed [dict create]
            foreach item [concat $inner_caps $inner_resistors] {
                foreach node [lrange $item 0 end-1] {
                    if {[dict exists $renamed $node]} continue
                    if {$node eq $port} {
                        dict set renamed $node $copy:$port
                    } elseif {[regexp {^(.*):(\d+)$} $node -> owner number] && $owner eq $inner_net} {
                        dict set renamed $node $net:[expr {$offset + $number}]
                    } elseif {[string first : $node] >= 0} {
                        dict set renamed $node $copy/$node
                    } else {
                        dict set renamed $node $copy:$node
                    }
                }
            }
            foreach words $inner_conn {
                if {[lindex $words 0] eq "*I"} {
                    lappend conn [lreplace $words 1 1 $copy/[lindex $words 1]]
                }
            }
            foreach item $inner_caps {
                lappend caps [concat [lmap node [lrange $item 0 end-1] { dict get $renamed $node }] [lindex $item end]]
            }
            foreach item $inner_resistors {
                lappend resistors [concat [lmap node [lrange $item 0 end-1] { dict get $renamed $node }] [lindex $item end]]
            }
        }
        if {!$offset} continue
        incr joined

        set total 0.0
        foreach item $caps {
            if {[llength $item] == 2} {
                set total [expr {$total + [lindex $item end]}]
            }
        }
        puts $handle [format "*D_NET %s %.6g" $net $total]
        puts $handle "*CONN"
        foreach words $conn {
            puts $handle [join $words]
        }
        puts $handle "*CAP"
        set index 0
        foreach item $caps {
            puts $handle "[incr index] [join $item]"
        }
        puts $handle "*RES"
        set index 0
        foreach item $resistors {
            puts $handle "[incr index] [join $item]"
        }
        puts $handle "*END\n"
    }
    close $handle
    return [list [llength $copies] $joined]
}

# OpenSTA's count of drivers without parasitics, or with some loads outside them. A driver with
# no load (a full adder's unused carry, say) needs none and is left out.
proc unannotated_drivers {} {
    with_output_to_variable report { report_parasitic_annotation -report_unannotated }
    set section ""
    set counted {unannotated 0 partial 0}
    set loose {}
    foreach line [split $report \n] {
        if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
            set section unannotated
            dict set counted found_unannotated $count
        } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
            set section partial
            dict set counted found_partial $count
        } elseif {[regexp {^ (\S+)$} $line -> name]} {
            if {$section eq "unannotated"} {
                set net [get_nets -of_objects [get_pins $name]]
                set others [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
                if {$others > 0} {
                    dict incr counted unannotated
                    lappend loose $name
                }
            } elseif {$section eq "partial"} {
                dict incr counted partial
                lappend loose $name
            }
        }
    }
    if {![dict exists $counted found_unannotated] || ![dict exists $counted found_partial]} {
        fail "could not read report_parasitic_annotation"
    }
    if {[dict get $counted found_partial] != [dict get $counted partial]} {
        fail "report_parasitic_annotation listed [dict get $counted partial] of [dict get $counted found_partial] partially annotated drivers"
    }
    return [list [dict get $counted unannotated] [dict get $counted partial] [lrange $loose 0 9]]
}

# both levels linked, the tile copies by their instance paths, every net annotated
proc load_flat_design {corner work} {
    read_corner_liberty $corner $work
    lap "Liberty read"

    foreach name {HIER_TILE_NETLIST HIER_TOP_NETLIST} {
        set path [setting $name]
        if {![file readable $path]} {
            fail "can't read $path"
        }
        read_verilog $path
    }
    if {![link_design -no_black_boxes amethyst_ni]} {
        fail "amethyst_ni did not link"
    }
    set copies [lsort [lmap cell [get_cells -quiet -filter "ref_name == ni_tile" *] { get_full_name $cell }]]
    if {![llength $copies]} {
        fail "no ni_tile copy in amethyst_ni"
    }
    foreach copy $copies {
        if {![get_property [get_cells $copy] is_hierarchical]} {
            fail "$copy is not linked to the tile's netlist"
        }
    }
    lap "amethyst_ni linked with [llength $copies] tile copies"

    set top_spef [setting HIER_TOP_SPEF]
    set tile_spef [setting HIER_TILE_SPEF]
    set boundary [setting HIER_BOUNDARY_SPEF]
    foreach path [list $top_spef $tile_spef $boundary] {
        if {![file readable $path]} {
            fail "can't read $path"
        }
    }
    if {[file mtime $boundary] < max([file mtime $top_spef], [file mtime $tile_spef])} {
        fail "$boundary is older than the parasitics it joins"
    }
    read_spef -reduce $top_spef
    foreach copy $copies {
        read_spef -reduce -path $copy $tile_spef
    }
    read_spef -reduce $boundary
    lap "parasitics read"

    lassign [unannotated_drivers] unannotated partial examples
    puts "flat_timing: unannotated_drivers=$unannotated partially_annotated_drivers=$partial"
    if {$unannotated || $partial} {
        fail "[expr {$unannotated + $partial}] loaded drivers lack parasitics, for example [join $examples {, }]"
    }
    return $copies
}

# Port budgets' reference in the flat session: the register of the top's own nearest the mean
# arrival at the top's own registers at every corner, as in a session that reads the tiles as
# macros. The constraints call this in place of at_mean_arrival where it exists. The mean over
# every register, the tiles' too, is kept for the report.
proc top_register_arrival {clock} {
    lassign [::clock_arrival::measure $clock] name pins means
    if {![dict size $pins]} {
        return [list -clock $name]
    }
    set top {}
    set top_means {}
    dict for {pin corners} $pins {
        if {[string match u_tile*/* [sta::get_full_name $pin]]} continue
        dict set top $pin $corners
        dict for {corner time} $corners {
            dict lappend top_means $corner $time
        }
    }
    if {![dict size $top]} {
        error "top_register_arrival: $name reaches no register of the top's own"
    }
    set top_means [dict map {corner times} $top_means { expr {[tcl::mathop::+ {*}$times] / [llength $times]} }]
    set ranked {}
    dict for {pin corners} $top {
        set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {![dict exists $rising $name]} continue
        set off 0
        dict for {corner time} [dict get $rising $name] {
            set off [expr {max($off, abs($time - [dict get $top_means $corner]))}]
        }
        lappend ranked [list $off [sta::get_full_name $pin] $pin]
    }
    if {![llength $ranked]} {
        error "top_register_arrival: $name reaches every register of the top's own inverted"
    }
    lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off label pin
    dict for {corner time} $top_means {
        puts [format "flat_timing: %s reference %s, top's registers %.1f ps, all registers %.1f ps at %s" $name $label \
            [sta::time_sta_ui $time] [sta::time_sta_ui [dict get $means $corner]] $corner]
    }
    return [list -clock $name -reference_pin $pin]
}

if {[info exists flat_procs_only]} {
    return
}

# joined nets, once for each pair of parasitics, under tclsh
if {[info exists ::env(HIER_STEP)] && $::env(HIER_STEP) eq "boundary"} {
    lassign [write_boundary_spef [setting HIER_TOP_SPEF] [setting HIER_TILE_SPEF] [setting HIER_BOUNDARY_SPEF]] copies joined
    puts "flat_timing: $joined nets of $copies tile copies joined in [setting HIER_BOUNDARY_SPEF]"
    exit 0
}

set start_time [clock seconds]
if {[catch {
    set corner [setting HIER_CORNER]
    set mode [setting SIGNOFF_MODE]
    set work [setting HIER_WORK]
    set sdc [setting HIER_SDC]
    set slack_floor [setting HIER_SLACK_FLOOR_PS]
    if {$corner ni {SS FF}} {
        fail "corner $corner is neither SS nor FF"
    }
    file mkdir $work

    set copies [load_flat_design $corner $work]

    # constraints, with the port budgets against the built tree
    if {![file readable $sdc]} {
        fail "can't read $sdc"
    }
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]

    # The constraints take the tiles' scan inputs off setup as macro pins, which are no endpoints
    # once the tiles are flat. The same exception goes through those pins here, so that scan data
    # into a tile is set up in shift alone, as at sign-off.
    if {$mode ne "shift"} {
        set_false_path -setup -through [get_pins -of_objects [get_cells $copies] -filter "name =~ scan_in*"]
    }
    lap "constraints read for $mode"

    # path groups by where a path starts and ends
    foreach copy $copies {
        set cells [get_cells $copy/*]
        group_path -name $copy -from $cells -to $cells
    }
    set top_cells [get_cells -filter "ref_name != ni_tile" *]
    group_path -name top -from [concat $top_cells [all_inputs -no_clocks]] -to [concat $top_cells [all_outputs]]

    proc region {pin} {
        set name [get_full_name $pin]
        foreach copy $::copies {
            if {[string match $copy/* $name]} {
                return $copy
            }
        }
        return top
    }

    # worst setup and hold of each group
    set worst [dict create]
    foreach end [find_timing_paths -path_delay min_max -group_path_count 1 -endpoint_path_count 1] {
        set from [region [get_property $end startpoint]]
        set to [region [get_property $end endpoint]]
        if {$from eq $to} {
            set group [expr {$from eq "top" ? "top" : "inside"}]
        } else {
            set group across
        }
        set check [expr {[$end min_max] eq "max" ? "setup" : "hold"}]
        set slack [get_property $end slack]
        if {![string is double -strict $slack]} {
            fail "no slack for a path to [get_full_name [get_property $end endpoint]]"
        }
        if {![dict exists $worst $group $check] || $slack < [lindex [dict get $worst $group $check] 0]} {
            dict set worst $group $check [list $slack [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
        }
    }
    lap "paths found"

    # the ten worst paths across a tile edge, each split where it crosses: the arrival at the
    # start (clock latency and clock to output at a register, the input delay at a port), the part
    # on each side, the net across the edge and the required time
    foreach check {max min} {
        set shown 0
        foreach end [find_timing_paths -path_delay $check -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack] {
            set from [region [get_property $end startpoint]]
            set to [region [get_property $end endpoint]]
            if {$from eq $to} continue
            set points [get_property $end points]
            set first [get_property [lindex $points 0] arrival]
            set parts {}
            set previous_region $from
            set previous_arrival $first
            set part_start $first
            foreach point [lrange $points 1 end] {
                set arrival [get_property $point arrival]
                set here [region [get_property $point pin]]
                if {$here ne $previous_region} {
                    lappend parts [format "%s %.1f" $previous_region [expr {$previous_arrival - $part_start}]]
                    lappend parts [format "edge %.1f" [expr {$arrival - $previous_arrival}]]
                    set part_start $arrival
                    set previous_region $here
                }
                set previous_arrival $arrival
            }
            lappend parts [format "%s %.1f" $previous_region [expr {$previous_arrival - $part_start}]]
            set slack [get_property $end slack]
            puts [format "flat_timing path %s %s -> %s: at the start %.1f, %s, arrival %.1f, required %.1f, slack %.1f ps" \
                [expr {$check eq "max" ? "setup" : "hold"}] [get_full_name [get_property $end startpoint]] \
                [get_full_name [get_property $end endpoint]] $first [join $parts {, }] $previous_arrival \
                [expr {$check eq "max" ? $previous_arrival + $slack : $previous_arrival - $slack}] $slack]
            if {[incr shown] == 10} break
        }
    }

    set failed {}
    foreach group {inside top across} {
        set line "flat_timing mode=$mode corner=$corner group=$group"
        foreach check {setup hold} {
            if {![dict exists $worst $group $check]} {
                append line " ${check}_ps=none"
                lappend failed "no $check path $group"
                continue
            }
            lassign [dict get $worst $group $check] slack from to
            append line [format " %s_ps=%.1f" $check $slack]
            if {$slack < $slack_floor} {
                lappend failed [format "%s %s %.1f ps below %s ps" $group $check $slack $slack_floor]
            }
        }
        puts $line
    }
    foreach group {inside top across} {
        foreach check {setup hold} {
            if {[dict exists $worst $group $check]} {
                lassign [dict get $worst $group $check] slack from to
                puts [format "  %-6s %-5s %8.1f ps  %s -> %s" $group $check $slack $from $to]
            }
        }
    }
    if {[llength $failed]} {
        puts "flat_timing mode=$mode corner=$corner verdict=FAIL ([join $failed {, }])"
        exit 1
    }
    puts "flat_timing mode=$mode corner=$corner verdict=PASS"
} message]} {
    fail "$message"
}
exit 0
