# laypnr: the placed netlist for eqcheck, without taps and without the scan outputs

read_db $::env(RESULTS)/3_place.odb
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R TAPCELL_ASAP7_75t_L} $::env(OUT)/placed.v
