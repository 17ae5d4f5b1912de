# Tile abstract and one corner's timing view, from the routed tile or else the placed one

foreach library $::env(VIEW_LIBS) {
    read_liberty $library
}

# The routed tile is timed on its extracted wires and built tree, so the SDC's port budgets
# count from the tree's mean arrival there.
set routed [file exists $::env(RESULTS)/6_final.spef]
if {$routed} {
    read_db $::env(RESULTS)/6_final.odb
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    read_spef $::env(RESULTS)/6_final.spef
    set ::clock_tree_built 1
    read_sdc $::env(TILE_ROOT)/constraints/ni_tile.sdc
    set_propagated_clock [all_clocks]
} else {
    read_db $::env(RESULTS)/3_place.odb
    read_sdc $::env(TILE_ROOT)/constraints/ni_tile.sdc
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    estimate_parasitics -placement
}

set corner $::env(VIEW_CORNER)
write_timing_model -library_name ni_tile_$corner -cell_name ni_tile $::env(OUT)/ni_tile_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(OUT)/ni_tile.lef
}
