# SLVT share of a level's standard cells, from its netlist or DEF
# tclsh scripts/check_vt_share.tcl LEVEL.v|LEVEL.def [MACRO ...]

# the specification's limit, in percent of the standard cells
set limit 28.0

proc fail {text} {
    puts "vt-share: FAIL, $text"
    exit 1
}

if {[llength $argv] < 1} {
    fail "no netlist or DEF given"
}
set path [lindex $argv 0]
set macros [lrange $argv 1 end]
if {![file readable $path]} {
    fail "can't read $path"
}
set handle [open $path]
set text [read $handle]
close $handle

# instance count per master
set counts [dict create]

if {[string match *.def $path]} {
    set start [string first "\nCOMPONENTS " $text]
    set end [string first "\nEND COMPONENTS" $text]
    if {$start < 0 || $end < $start} {
        fail "$path has no COMPONENTS section"
    }
    set section [string range $text $start+1 $end]
    if {![regexp {^COMPONENTS\s+(\d+)\s*;} $section header declared]} {
        fail "unparsed COMPONENTS line in $path"
    }
    set section [string range $section [string length $header] end]
    set found 0
    foreach statement [split $section ";"] {
        set statement [string trim $statement]
        if {$statement eq ""} continue
        if {![regexp {^-\s+(\S+)\s+(\S+)} $statement -> name master]} {
            fail "unparsed component in $path: [string range $statement 0 80]"
        }
        dict incr counts $master
        incr found
    }
    if {$found != $declared} {
        fail "$path declares $declared components, $found were read"
    }
} else {
    # Verilog: count instances per module, then expand the hierarchy from the top module.
    regsub -all {/\*.*?\*/} $text " " text
    regsub -all -line {//.*$} $text " " text
    set skipped {input output inout wire reg assign supply0 supply1 tri wand wor parameter localparam}
    set module ""
    set instances [dict create]
    foreach statement [split $text ";"] {
        set statement [string trim $statement]
        while {[regexp {^endmodule\s*(.*)$} $statement -> rest]} {
            set module ""
            set statement [string trim $rest]
        }
        if {$statement eq ""} continue
        if {[regexp {^module\s+(\S+?)\s*(\(|$)} $statement -> module]} {
            dict set instances $module [dict create]
            continue
        }
        if {[lindex [split $statement " \t\n\["] 0] in $skipped} continue
        if {$module eq ""} {
            fail "statement outside a module in $path: [string range $statement 0 80]"
        }
        if {![regexp {^([A-Za-z_][\w$]*)\s+(#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*(\[[^\]]*\]\s*)?\(} \
                $statement -> master]} {
            fail "unparsed statement in $path: [string range $statement 0 80]"
        }
        dict set instances $module $master [expr {[dict exists $instances $module $master]
            ? [dict get $instances $module $master] + 1 : 1}]
    }

    set tops {}
    dict for {name masters} $instances {
        set used 0
        dict for {other other_masters} $instances {
            if {[dict exists $other_masters $name]} {
                set used 1
            }
        }
        if {!$used} {
            lappend tops $name
        }
    }
    if {[llength $tops] != 1} {
        fail "$path must hold exactly one top module, found: $tops"
    }

    proc expand {instances module multiple} {
        dict for {master count} [dict get $instances $module] {
            if {[dict exists $instances $master]} {
                expand $instances $master [expr {$multiple * $count}]
            } else {
                dict incr ::counts $master [expr {$multiple * $count}]
            }
        }
    }
    expand $instances [lindex $tops 0] 1
}

# classify masters by threshold
set cells 0
set physical 0
set excluded 0
set by_vt [dict create R 0 L 0 SL 0]
dict for {master count} $counts {
    if {$master in $macros} {
        incr excluded $count
    } elseif {[regexp {^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(R|L|SL)$} $master]} {
        incr physical $count
    } elseif {[regexp {^\w+_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
        dict incr by_vt $vt $count
        incr cells $count
    } else {
        fail "$master in $path is neither a standard cell nor a macro that was named"
    }
}
if {$cells == 0} {
    fail "no standard cells in $path"
}

set share [expr {100.0 * [dict get $by_vt SL] / $cells}]
puts [format "vt-share: %s: %d standard cells, SLVT %d, LVT %d, RVT %d, %d taps, fill and decap and %d macros left out" \
    $path $cells [dict get $by_vt SL] [dict get $by_vt L] [dict get $by_vt R] $physical $excluded]
if {$share > $limit} {
    fail [format "SLVT share %.2f%% is above %.1f%%" $share $limit]
}
puts [format "vt-share: PASS, SLVT share %.2f%% (limit %.1f%%)" $share $limit]
