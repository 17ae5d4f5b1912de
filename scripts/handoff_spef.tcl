# Parasitics of the routed top for its hand-off views, from the platform's extraction rules

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(TILE_LEF)
read_def $::env(DEF)

# The technology LEF has no via resistance, so the cut layers take the platform's values (kohm).
set file [open $platform/setRC.tcl]
set vias 0
foreach line [split [read $file] \n] {
    if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> layer resistance]} {
        [[ord::get_db_tech] findLayer $layer] setResistance [expr {$resistance * 1000.0}]
        incr vias
    }
}
close $file
if {!$vias} {
    error "handoff spef: no via resistance in $platform/setRC.tcl"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(OUT)
