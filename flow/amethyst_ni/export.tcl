# Placed top as DEF and Verilog, for sign-off's early run
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
file mkdir $::env(WORK_HOME)/place
write_def $::env(WORK_HOME)/place/amethyst_ni.def
write_verilog $::env(WORK_HOME)/place/amethyst_ni.v
