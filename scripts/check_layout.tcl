# Placed tile against its floorplan and scan targets
# DEF=placed.def CONFIG=flow/ni_tile/config.mk openroad -exit -no_init scripts/check_layout.tcl

# The outline is sized for 58% with the scan flops and taps. Port buffers and the repair
# at placement add about two points, and a tile that lost or gained area shows outside this.
set utilization_range {56.0 62.0}
set chains 4
set west_ports {core_req_* core_rsp_*}
set top_layer M6
set supply_layers {M1 M2 M5 M6}

set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
read_lef $platform/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/asap7sc7p5t_28_L_1x_220121a.lef
read_def $::env(DEF)

set block [ord::get_db_block]
set failures {}
proc fail {text} {
    lappend ::failures $text
    puts "FAIL $text"
}

# flow settings
set settings {}
set handle [open $::env(CONFIG)]
foreach line [split [read $handle] \n] {
    if {[regexp {^export\s+(\w+)\s*=\s*(.*)$} $line -> name value]} {
        dict set settings $name [string trim $value]
    }
}
close $handle
foreach {name value} [list MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER $top_layer] {
    if {![dict exists $settings $name] || [dict get $settings $name] ne $value} {
        fail "$name must be $value in $::env(CONFIG)"
    }
}

# utilization: cells and taps over the core
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set cell_area 0.0
set macros 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        incr macros
    }
    if {[$master getType] in {CORE_SPACER}} continue
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $cell_area / $core_area}]
puts [format "utilization %.1f%%" $utilization]
lassign $utilization_range low high
if {$utilization < $low || $utilization > $high} {
    fail [format "utilization %.1f%% outside %.0f to %.0f%%" $utilization $low $high]
}
if {$macros} {
    fail "$macros macros in a tile that has none"
}

# pin sides and layers
set die [$block getDieArea]
set placed_pins 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[$bterm getSigType] in {POWER GROUND}} {
                if {$layer ne $top_layer} {
                    fail "supply pin $name on $layer, not $top_layer"
                }
                continue
            }
            incr placed_pins
            set west 0
            foreach pattern $west_ports {
                if {[string match $pattern $name]} {
                    set west 1
                }
            }
            if {$west && ([$box xMin] != [$die xMin] || $layer ne "M4")} {
                fail "$name is not on the west edge in M4"
            }
            if {!$west && ([$box yMax] != [$die yMax] || $layer ne "M5")} {
                fail "$name is not on the north edge in M5"
            }
        }
    }
}
puts "pins: $placed_pins signal pins checked"

# nothing above the tile's top layer
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {[$box isVia]} continue
            set long [expr {max([$box getDX], [$box getDY]) > 1000}]
            if {[$layer getRoutingLevel] > $top_level || ($long && [$layer getName] ni $supply_layers)} {
                fail "[$net getName] has a supply wire on [$layer getName]"
                break
            }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach layer_name [lsort -unique [lmap shape [$wire getShapes] { [[$shape getTechLayer] getName] }]] {
            if {[[[ord::get_db_tech] findLayer $layer_name] getRoutingLevel] > $top_level} {
                fail "[$net getName] is routed on $layer_name"
            }
        }
    }
}

# Pins reached from a net through buffers and inverters, each as {instance pin} or {port name}.
proc reached {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            } else {
                lappend found [list $inst [[$iterm getMTerm] getName]]
            }
        }
    }
    return $found
}

# Port or driver behind a pin, back through buffers and inverters.
proc source_of {iterm} {
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
            return [$inst getName]
        }
        foreach input [$inst getITerms] {
            if {[$input isInputSignal]} {
                set iterm $input
            }
        }
    }
}

# scan chains, traced from scan_in[N] to scan_out[N]
# Spare flops stand outside the chains with every input on their group's tie.
set flops {}
set spare_flops 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[regexp {^spare_(\d+)_flop$} [$inst getName] -> group]} {
        foreach pin {D CLK SE SI} {
            set net [[$inst findITerm $pin] getNet]
            if {$net eq "NULL" || [$net getName] ne "spare_${group}_low"} {
                fail "[$inst getName] $pin is not on spare_${group}_low"
            }
        }
        incr spare_flops
        continue
    }
    dict set flops [$inst getName] 0
    if {[source_of [$inst findITerm SE]] ne "scan_en"} {
        fail "[$inst getName] has its scan enable off scan_en"
    }
}
puts "spare flops: $spare_flops tied off"
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]

    # The setup false path to the scan inputs outside shift rests on this: each one reaches only
    # an SI pin, which scan_en at 0 leaves unselected.
    if {$net ne "NULL"} {
        foreach link [reached $net] {
            lassign $link inst pin
            if {$inst eq "port" || $pin ne "SI"} {
                fail "scan_in\[$chain\] reaches [expr {$inst eq {port} ? {port} : [$inst getName]}] $pin beside its chain"
            }
        }
    }
    set length 0
    set end ""
    while {$net ne "NULL"} {
        set links {}
        foreach link [reached $net] {
            lassign $link inst pin
            if {($inst eq "port" && [string match scan_out* $pin]) || ($inst ne "port" && $pin eq "SI")} {
                lappend links $link
            }
        }
        if {[llength $links] != 1} {
            fail "chain $chain breaks after $length flops ([llength $links] next links)"
            break
        }
        lassign [lindex $links 0] inst pin
        if {$inst eq "port"} {
            set end $pin
            break
        }
        set name [$inst getName]
        if {![dict exists $flops $name] || [dict get $flops $name]} {
            fail "chain $chain reaches $name twice or off the scan flops"
            break
        }
        dict set flops $name 1
        incr length
        set net [[$inst findITerm QN] getNet]
    }
    if {$end ne "scan_out\[$chain\]"} {
        fail "chain $chain ends at '$end', not scan_out\[$chain\]"
    }
    lappend lengths $length
}
set unchained [llength [lsearch -all [dict values $flops] 0]]
puts "chains: [join $lengths { }] flops, $unchained left out"
if {$unchained} {
    fail "$unchained scan flops on no chain"
}
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    fail "chains differ by more than one flop"
}

# clock gates: ICGx1 with the test enable on scan_en
set gates 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match ICG* $master]} continue
    incr gates
    if {![string match ICGx1_* $master]} {
        fail "clock gate [$inst getName] is $master"
    }
    if {[source_of [$inst findITerm SE]] ne "scan_en"} {
        fail "clock gate [$inst getName] has its test enable off scan_en"
    }
}
puts "clock gates: $gates"
if {!$gates} {
    fail "no clock gates"
}

if {[llength $failures]} {
    puts "check_layout: [llength $failures] failures"
    exit 1
}
puts "check_layout: passed"
