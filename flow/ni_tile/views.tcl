# Tile abstract and one corner's timing view, from the placed tile

foreach library $::env(VIEW_LIBS) {
    read_liberty $library
}
read_db $::env(RESULTS)/3_place.odb
read_sdc $::env(TILE_ROOT)/constraints/ni_tile.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

set corner $::env(VIEW_CORNER)
write_timing_model -library_name ni_tile_$corner -cell_name ni_tile $::env(OUT)/ni_tile_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(OUT)/ni_tile.lef
}
