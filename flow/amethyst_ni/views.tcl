# Block abstract and one corner's timing view for the chip, from the routed top

foreach library $::env(VIEW_LIBS) {
    read_liberty $library
}

read_db $::env(RESULTS)/6_final.odb
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
read_spef $::env(RESULTS)/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(BLOCK_ROOT)/constraints/amethyst_ni.sdc
set_propagated_clock [all_clocks]

set corner $::env(VIEW_CORNER)
write_timing_model -library_name amethyst_ni_$corner -cell_name amethyst_ni $::env(OUT)/amethyst_ni_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(OUT)/amethyst_ni.lef
    write_sdc -no_timestamp $::env(OUT)/amethyst_ni.sdc
}
