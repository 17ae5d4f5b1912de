# gatesyn script for amethyst_ni: gatesyn tools/synth_amethyst_ni.tcl OUT_DIR TILE_LIB SOURCES..

set out [lindex $argv 0]
set tile_lib [lindex $argv 1]
set sources [lrange $argv 2 end]
file mkdir $out
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# slow corner, RVT first, the tile's view last
set libdir /opt/orfs/flow/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {RVT LVT} {
    lappend libraries {*}[lsort [glob $libdir/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]]
}
lappend libraries $tile_lib

# DFFHQx4 has no scan twin and the asynchronous flops none at all, so the scan swap could not take them.
# The x1p and xp sizes are the platform's own exclusions.
read_liberty -dont_use {DFFHQx4* DFFLQx4* DFFASRHQN* SDF* *x1p*_ASAP7* *xp*_ASAP7*} {*}$libraries
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port
set_port_buffer -none

# Keep every register by name, so that sign-off's register-by-register comparison with the RTL holds.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs rst_n

read_rtl -top amethyst_ni -blackbox ni_tile {*}$sources
read_sdc -read_dir /opt/signoff [file normalize [file dirname [info script]]/../constraints/amethyst_ni.sdc]

synthesize -effort medium -stages $out/stages

report_results
report_cell_usage
write_netlist $out/amethyst_ni.v
write_register_record $out/registers.tsv
write_reference -findings $out/reference.findings $out/reference.v
report_results > $out/summary.txt
