# Clock gates and placement settings

# Every clock gate must stay an ICG with its test enable on scan_en, or a gated group
# would not shift.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    if {[[$inst findITerm SE] getNet] ne $scan_enable} {
        error "place.tcl: clock gate [$inst getName] has its test enable off scan_en"
    }
    incr gates
}
puts "Clock gates kept: $gates"

# Two sites of room beside each gate, for the buffers that the tree builder puts behind it.
set_placement_padding -masters [get_lib_cells ICG*] -left 2 -right 2
