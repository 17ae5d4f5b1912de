# Placed tile as DEF and Verilog, for sign-off's early run and the layout check

read_db $::env(RESULTS)/3_place.odb
write_def $::env(OUT)/ni_tile.def
write_verilog $::env(OUT)/ni_tile.v
