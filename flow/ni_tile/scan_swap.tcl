# Scan flops in place of the plain ones

# The kit has no flop that takes both masters' pins, so each flop is rebuilt under its own name
# as the SDFH of the same size and threshold. SI stays open until the chains are stitched.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> size vt]} continue
    set scan_master [$db findMaster SDFH${size}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
        error "scan_swap.tcl: no SDFH${size}_ASAP7_75t_$vt for $name"
    }
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    $inst rename "${name}_plain"
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    odb::dbInst_destroy $inst
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
}

# plain flops left behind would break a chain
foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} {
        error "scan_swap.tcl: [$inst getName] ([[$inst getMaster] getName]) has no scan twin"
    }
}
global_connect
puts "Scan swap: $swapped flops"
