# Miter of the tile's RTL and placed netlist, as an AIGER file for the sequential proof
yosys -import

read_json $::env(RTL_JSON)
yosys rename ni_tile rtl
read_json $::env(NETLIST_JSON)
yosys rename ni_tile netlist
dffunmap

# An x of the RTL becomes a free input, so the netlist has to match every value that it takes.
setundef -anyseq rtl

# Both sides power up with every register at 0. The kit's flops hold the complement of the
# register, so their own state starts at 1.
setundef -init -zero rtl
setundef -init -one netlist
opt_clean

miter -equiv -flatten rtl netlist miter
hierarchy -top miter
opt -fast -noff
techmap
dffunmap
aigmap
opt_clean
check -assert
tee -o $::env(OUT).stat stat
write_aiger -zinit -map $::env(OUT).map $::env(OUT).aig
