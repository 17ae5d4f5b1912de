# ni_tile constraints (ps, fF)

# Sign-off names the mode in SIGNOFF_MODE. Without it we are in the layout flow, which times
# the functional clock with scan_en left free, so that shift paths get hold repair and scan_en a tree.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode layout
}
if {$mode ni {func capture shift layout}} {
    error "ni_tile.sdc: unknown mode $mode"
}

# clk
if {$mode eq "shift"} {
    set period 10000
} else {
    set period 943
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Functional and capture modes run with the scan multiplexers and clock-gate test enables closed.
if {$mode in {func capture}} {
    set_case_analysis 0 [get_ports scan_en]
}

# port groups
set clock_port [get_ports clk]
set core_inputs [get_ports {core_req_valid core_req_tid* core_req_op* core_req_addr* core_req_data* core_req_be*}]
set core_outputs [get_ports {core_req_ready* core_rsp_*}]
set link_inputs [get_ports {inj_credit ej_valid ej_flit*}]
set link_outputs [get_ports {inj_valid inj_flit* ej_credit}]
set config_inputs [get_ports {cfg_tile* cfg_node* cfg_interleave*}]
set config_outputs [get_ports cfg_error]
set reset_input [get_ports rst_n]
set scan_inputs [get_ports {scan_en scan_in*}]
set scan_outputs [get_ports scan_out*]

# drivers and loads
# The tile's timing views are written without the drivers, because a timing model counts the
# clock port's driver into every arc and the top times its own cells at these pins.
if {![info exists ::env(TILE_VIEW)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $clock_port
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $core_inputs
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [concat $link_inputs $config_inputs $reset_input $scan_inputs]
}
set_load 5 $core_outputs
set_load 15 $link_outputs
set_load 10 [concat $config_outputs $scan_outputs]

# port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# core port, the block's 377 ps and 80 ps of top wiring to the block edge
set_input_delay {*}$outside -max 457 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 457 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# links and configuration, from the corner's registers over a repeated wire to the far tile
set_input_delay {*}$outside -max 620 [concat $link_inputs $config_inputs]
set_input_delay {*}$outside -min 0 [concat $link_inputs $config_inputs]
set_output_delay {*}$outside -max 620 [concat $link_outputs $config_outputs]
set_output_delay {*}$outside -min 0 [concat $link_outputs $config_outputs]

# reset, from the top's one reset register over its own wide wire
set_input_delay {*}$outside -max 500 $reset_input
set_input_delay {*}$outside -min 0 $reset_input

# scan, the block's 2,500 ps shift budget and 300 ps across the top
if {$mode eq "shift"} {
    set scan_budget 2800
} else {
    set scan_budget 620
}
set_input_delay {*}$outside -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $scan_budget $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

# The layout flow times scan_en against the 943 ps clock only to get its tree built and the
# shift paths hold-repaired. It settles over several slow cycles before a capture pulse, so
# there it is given the whole cycle rather than the shift budget.
if {$mode eq "layout"} {
    set_input_delay {*}$outside -max 0 [get_ports scan_en]
} else {
    set_input_delay {*}$outside -max $scan_budget [get_ports scan_en]
}
