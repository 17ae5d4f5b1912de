# Tile for the open equivalence check: the RTL or the placed netlist, flat, as JSON
yosys -import

set side $::env(SIDE)
set out $::env(OUT)

if {$side eq "rtl"} {
    # The clock gate is read as an empty box on both sides and becomes an enable later,
    # because the proof sees one clock only. Its latch is never compared with the kit's cell.
    read_slang --top ni_tile --ignore-assertions --empty-blackboxes {*}$::env(SOURCES)
    hierarchy -top ni_tile
} else {
    foreach library $::env(LIBRARIES) {
        read_liberty -ignore_miss_func $library
    }

    # The clock gate has no function in the kit's Liberty, so it is read as a box.
    foreach library $::env(LIBRARIES) {
        read_liberty -lib -ignore_redef $library
    }
    read_verilog $::env(NETLIST)
    delete ni_tile/t:TAPCELL_ASAP7_75t_*
    hierarchy -top ni_tile
}

# scan off, and its outputs left out
delete -port ni_tile/scan_out
delete -port ni_tile/scan_en
yosys cd ni_tile
connect -set scan_en 1'b0
yosys cd ..

yosys proc
flatten
delete {t:$scopeinfo}
memory -nomap
memory_map
opt -fast
techmap
opt -fast
dffunmap
opt_clean
check -assert
tee -o $out.stat stat
write_json $out.json
