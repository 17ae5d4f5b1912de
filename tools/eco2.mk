# Synthesis of ECO 2's patched RTL by gatesyn, for the equivalence checks of the ECO 2 configurations

ECO_TILE_NETLIST := build/eco/ni_tile/synth/ni_tile.v
ECO_TOP_NETLIST := build/eco/amethyst_ni/synth/amethyst_ni.v
ECO_TILE_RTL = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(TILE_RTL))
ECO_TOP_RTL = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(TOP_RTL))

$(ECO_TILE_NETLIST): $(ECO_SRC)/applied flow/ni_tile/ni_clock_gate_cell.v tools/synth_ni_tile.tcl constraints/ni_tile.sdc
	mkdir -p $(dir $@)
	THREADS=$(THREADS) gatesyn tools/synth_ni_tile.tcl $(dir $@) \
	    $(ECO_SRC)/rtl/ni_pkg.sv flow/ni_tile/ni_clock_gate_cell.v $(filter-out $(ECO_SRC)/rtl/ni_pkg.sv,$(ECO_TILE_RTL)) \
	    > $(dir $@)synth.log 2>&1 || (tail -20 $(dir $@)synth.log; exit 1)
	grep -E "FLOW-040" $(dir $@)synth.log

$(ECO_TOP_NETLIST): $(ECO_SRC)/applied $(ECO_TILE_VIEWS)/ni_tile_slow.lib constraints/amethyst_ni.sdc tools/synth_amethyst_ni.tcl
	mkdir -p $(dir $@)
	THREADS=4 $(TOP_SYNTH) $(dir $@) $(ECO_TILE_VIEWS)/ni_tile_slow.lib $(ECO_TOP_RTL) \
	    > $(dir $@)synth.log 2>&1 || (tail -20 $(dir $@)synth.log; false)
	cat $(dir $@)summary.txt
