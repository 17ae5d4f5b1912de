# Analysis aid of the release 1.3 review: the planned spare groups added to a routed tile DEF
# openroad -exit scripts/review_r13_spare_trial.tcl, with FLOW_HOME, REVIEW_DEF and REVIEW_OUT

proc fail {text} {
    puts "review_r13: FAIL, $text"
    exit 1
}

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_def $::env(REVIEW_DEF)
set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# group contents, in the specification's order
set contents {
    flop SDFHx1_ASAP7_75t_R
    and AND2x2_ASAP7_75t_R
    nand NAND2x1_ASAP7_75t_R
    nor NOR2x1_ASAP7_75t_R
    ao AO21x1_ASAP7_75t_R
    oa OA21x2_ASAP7_75t_R
    inv0 INVx2_ASAP7_75t_R
    inv1 INVx2_ASAP7_75t_R
    buf BUFx4_ASAP7_75t_R
    tielo TIELOx1_ASAP7_75t_R
}

# scan flops on an ungated clock leaf that drive a scan input, with their places
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL" || ![string match clknet_leaf* [$clock getName]]} continue
    set drives_scan 0
    foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
            set drives_scan 1
        }
    }
    if {!$drives_scan} continue
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
if {![llength $flops]} {
    fail "no scan flop on a clock leaf"
}

set core [$block getCoreArea]
set step [expr {([$core xMax] - [$core xMin]) / 5}]
set group 0
for {set i 0} {$i < 5} {incr i} {
    for {set j 0} {$j < 5} {incr j} {
        set x [expr {[$core xMin] + int(($i + 0.5) * $step)}]
        set y [expr {[$core yMin] + int(($j + 0.5) * $step)}]

        # the chain neighbour: the nearest flop on a leaf, whose scan output the spare takes over
        set best ""
        set best_distance 0
        foreach flop $flops {
            lassign $flop inst fx fy
            set distance [expr {abs($fx - $x) + abs($fy - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $inst
                set best_distance $distance
            }
        }

        set cells [dict create]
        set offset 0
        foreach {role master_name} $contents {
            set master [$db findMaster $master_name]
            set inst [odb::dbInst_create $block $master spare_${group}_$role]
            $inst setLocation [expr {$x + $offset}] $y
            $inst setPlacementStatus FIRM
            set offset [expr {$offset + [$master getWidth]}]
            dict set cells $role $inst
        }

        # every input on the group's tie, outputs left open
        set tie [odb::dbNet_create $block spare_${group}_tie]
        [[dict get $cells tielo] findITerm L] connect $tie
        dict for {role inst} $cells {
            if {$role in {tielo flop}} continue
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $tie
                }
            }
        }

        # the flop: D tied, clock and scan enable from its neighbour, put into the chain after it
        set flop [dict get $cells flop]
        [$flop findITerm D] connect $tie
        [$flop findITerm CLK] connect [[$best findITerm CLK] getNet]
        [$flop findITerm SE] connect [[$best findITerm SE] getNet]
        set link [[$best findITerm QN] getNet]
        set next ""
        foreach iterm [$link getITerms] {
            if {[[$iterm getMTerm] getName] eq "SI"} {
                set next $iterm
            }
        }
        if {$next eq ""} {
            fail "[$best getName] drives no scan input"
        }
        $next disconnect
        [$flop findITerm SI] connect $link
        set out [odb::dbNet_create $block spare_${group}_scan]
        [$flop findITerm QN] connect $out
        $next connect $out
        incr group
    }
}
puts "review_r13: $group spare groups added"

# With REVIEW_BAD set, one register of the logic takes the first group's AND output, which the
# equivalence checks must refuse.
if {[info exists ::env(REVIEW_BAD)] && $::env(REVIEW_BAD) ne ""} {
    set victim [$block findInst $::env(REVIEW_BAD)]
    if {$victim eq "NULL"} {
        fail "no instance $::env(REVIEW_BAD)"
    }
    set wrong [odb::dbNet_create $block spare_0_and_out]
    [[$block findInst spare_0_and] findITerm Y] connect $wrong
    [$victim findITerm D] disconnect
    [$victim findITerm D] connect $wrong
    puts "review_r13: [$victim getName] takes spare_0_and"
}
write_def $::env(REVIEW_OUT)
exit 0
