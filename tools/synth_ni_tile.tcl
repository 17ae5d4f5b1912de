# gatesyn script for ni_tile: gatesyn tools/synth_ni_tile.tcl OUT_DIR SOURCES..

set out [lindex $argv 0]
set sources [lrange $argv 1 end]
file mkdir $out
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# slow corner, RVT first
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set libdir $flow_home/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {RVT LVT} {
    lappend libraries {*}[lsort [glob $libdir/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]]
}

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

read_rtl -undefined fixed -top ni_tile {*}$sources
read_sdc -read_dir /opt/signoff [file normalize [file dirname [info script]]/../constraints/ni_tile.sdc]

# The words file is eqcheck's reference: the design as read, with the netlist's register names.
synthesize -effort medium -stages $out/stages -words $out/words.v

report_results
report_cell_usage
write_netlist $out/ni_tile.v
write_register_record $out/registers.tsv
