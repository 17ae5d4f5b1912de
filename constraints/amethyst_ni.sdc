# amethyst_ni constraints (ps, fF)

# Sign-off names the mode in SIGNOFF_MODE. Without it we are in the layout flow, which times the
# functional clocks with scan_en left free, so that shift paths get hold repair and scan_en a tree.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode layout
}
if {$mode ni {func capture shift layout}} {
    error "amethyst_ni.sdc: unknown mode $mode"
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

# cfg_clk
if {$mode ne "shift"} {
    set divider_gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *u_clock_divider*]

    # The divider's clock gate passes every other clk pulse, so cfg_clk rises on clk edges 1, 5, 9
    # and falls on 2, 6, 10 (1,886 ps, duty 25%). It is generated on the gate's output, whose only
    # timing arc comes from the gate's clock pin, so its latency cannot run through the enable
    # register. In shift the test enable holds the gate open and these registers shift on clk.
    create_generated_clock -name cfg_clk -source [get_ports clk] -master_clock clk -edges {1 2 5} \
        [get_pins -of_objects $divider_gate -filter "direction == output"]
    set_clock_uncertainty -setup 28 [get_clocks cfg_clk]
    set_clock_uncertainty -hold 8 [get_clocks cfg_clk]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# scan enable
if {$mode in {func capture}} {
    # Functional and capture modes run with the scan multiplexers and clock-gate test enables closed.
    set_case_analysis 0 [get_ports scan_en]
}

# port groups
set clock_port [get_ports clk]
set reset_input [get_ports rst_n]
set core_inputs [get_ports {core*_req_valid core*_req_tid* core*_req_op* core*_req_addr* core*_req_data* core*_req_be*}]
set core_outputs [get_ports {core*_req_ready* core*_rsp_*}]
set mesh_inputs [get_ports {mesh_inj*_credit* mesh_ej*_valid mesh_ej*_flit*}]
set mesh_outputs [get_ports {mesh_inj*_valid mesh_inj*_flit* mesh_ej*_credit*}]
set axi_inputs [get_ports {axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb* axi_bready axi_arvalid axi_araddr* axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata* axi_rresp*}]
set phase_output [get_ports cfg_phase]
set scan_inputs [get_ports {scan_en scan_in*}]
set scan_outputs [get_ports scan_out*]

# drivers and loads
# In shift the cores are idle and their ports take the tester's driver and load, like every other
# port that is not scan.
if {$mode eq "shift"} {
    set core_driver BUFx4_ASAP7_75t_R
    set core_load 10
    set core_budget 472
} else {
    set core_driver BUFx2_ASAP7_75t_R
    set core_load 5
    set core_budget 377
}
# The block's hand-off timing views are written without the drivers, because a timing model
# counts the clock port's driver into every arc.
if {![info exists ::env(BLOCK_VIEW)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $clock_port
    set_driving_cell -lib_cell $core_driver -pin Y $core_inputs
    # The layout flow stands for every mode, so its hold repair on core inputs takes the faster
    # tester driver of shift.
    if {$mode eq "layout"} {
        set_driving_cell -min -lib_cell BUFx4_ASAP7_75t_R -pin Y $core_inputs
    }
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [concat $reset_input $mesh_inputs $axi_inputs $scan_inputs]
}
set_load $core_load $core_outputs
set_load 15 $mesh_outputs
set_load 10 [concat $axi_outputs $phase_output $scan_outputs]

# port budgets, from the mean clock arrival at the top's own registers
# The top's tree brings each tile's registers to that mean. Where the tiles are read as netlists,
# as in the flat timing across the hierarchy, that session provides top_register_arrival, which
# takes the reference among the top's own registers just as a session with the tiles as macros does.
source /opt/signoff/sdc.tcl
if {[info commands top_register_arrival] ne ""} {
    set outside [top_register_arrival clk]
} else {
    set outside [at_mean_arrival clk]
}

# cores abut the block
set_input_delay {*}$outside -max $core_budget $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max $core_budget $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# mesh router across a channel
set_input_delay {*}$outside -max 472 $mesh_inputs
set_input_delay {*}$outside -min 0 $mesh_inputs
set_output_delay {*}$outside -max 472 $mesh_outputs
set_output_delay {*}$outside -min 0 $mesh_outputs

# reset and phase
set_input_delay {*}$outside -max 472 $reset_input
set_input_delay {*}$outside -min 0 $reset_input
set_output_delay {*}$outside -max 472 $phase_output
set_output_delay {*}$outside -min 0 $phase_output

# AXI4-Lite: 850 ps of the 1,886 ps cfg_clk period, or of clk while it shifts
if {$mode eq "shift"} {
    set axi_outside $outside
} else {
    if {[info commands top_register_arrival] ne ""} {
        set axi_outside [top_register_arrival cfg_clk]
    } else {
        set axi_outside [at_mean_arrival cfg_clk]
    }
}
set_input_delay {*}$axi_outside -max 850 $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set_output_delay {*}$axi_outside -max 850 $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs

# scan: 2,500 ps of the 10 ns shift period from the tester
if {$mode eq "shift"} {
    set scan_budget 2500
} else {
    set scan_budget 472
}
set scan_data_inputs [get_ports scan_in*]
set_input_delay {*}$outside -max $scan_budget $scan_data_inputs
set_input_delay {*}$outside -min 0 $scan_data_inputs
set_output_delay {*}$outside -max $scan_budget $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

# scan_en: shift gives it its budget. The layout flow times it on the functional clock only so
# that it gets a buffer tree and hold repair, so there it starts at the clock edge.
if {$mode eq "shift"} {
    set_input_delay {*}$outside -max $scan_budget [get_ports scan_en]
    set_input_delay {*}$outside -min 0 [get_ports scan_en]
} elseif {$mode eq "layout"} {
    set_input_delay {*}$outside -max 0 [get_ports scan_en]
    set_input_delay {*}$outside -min 0 [get_ports scan_en]
}

# scan paths outside shift
# Scan data moves only while scan_en is high. The chain links between the top and the tiles are a
# few hundred um long, so their setup is left to shift, and hold stays timed in every mode.
if {$mode ne "shift"} {
    # The tester drives scan_in only while it shifts.
    set_false_path -setup -from [get_ports scan_in*]

    # A tile's scan inputs reach only the SI pins of its chains' first flops, which the tile's
    # layout check proves on every placement. The tile's own sign-off proves its routed netlist
    # equal to its RTL, which never reads scan_in, with scan_en at 0 as case analysis holds it
    # here, so no functional path starts there.
    set_false_path -setup -to [get_pins -of_objects [get_cells u_tile*] -filter "name =~ scan_in*"]

    # The tester samples scan_out only while it shifts.
    set_false_path -setup -to $scan_outputs
}
if {$mode eq "layout"} {
    # scan_en is a constant outside shift, and the layout flow times it on clk only for its tree
    # and hold. A tile's own scan_en net has no tree until the tile's clock tree stage.
    set_false_path -setup -to [get_pins -of_objects [get_cells u_tile*] -filter "name == scan_en"]
}
