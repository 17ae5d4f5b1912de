# Scan flops in place of the top's plain ones

# No cell of the kit has both masters' pins, so every DFFHQN is rebuilt under its own name as the
# SDFH of the same drive and threshold, with SE on scan_en. SI stays open until the chains are
# stitched after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_([A-Z]+)$} $master -> drive vt]} continue
    set scan_master [$db findMaster SDFH${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
        error "scan_swap.tcl: no scan twin of $master for [$inst getName]"
    }
    set name [$inst getName]
    set connections {}
    foreach pin {D CLK QN} {
        lappend connections $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
        if {$net ne "NULL"} {
            [$flop findITerm $pin] connect $net
        }
    }
    [$flop findITerm SE] connect $scan_enable
    incr swapped
}

# a plain flop left over would have no place in a chain
foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} {
        error "scan_swap.tcl: [$inst getName] is a [[$inst getMaster] getName], which has no scan twin"
    }
}
global_connect
puts "Scan swap: $swapped flops"
