# amethyst_ni: synthesis, floorplan and placement

include tools/amethyst_ni.mk

TOP_DIR := build/amethyst_ni
TOP_TILE_VIEWS ?= build/ni_tile/views
TOP_RTL := rtl/ni_pkg.sv flow/ni_tile/ni_clock_gate_cell.v rtl/ni_clock_divider.sv rtl/ni_reset_register.sv \
	$(wildcard rtl/ni_top_*.sv) rtl/ni_tile.sv rtl/amethyst_ni.sv
TOP_NETLIST := $(TOP_DIR)/synth/amethyst_ni.v
TOP_RESULTS := $(abspath $(TOP_DIR))/results/asap7/amethyst_ni/base

# The platform sets DONT_USE_CELLS over a design's own, so ours goes on the command line; it bars
# the flops that have no scan twin. The flow starts from our netlist, copied in as its own synthesis
# result, which make is told never to rebuild. A new netlist, constraint or hook therefore removes
# the flow's first database, and every stage after it runs again.
TOP_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/amethyst_ni/config.mk) \
	TILE_VIEWS=$(abspath $(TOP_TILE_VIEWS)) NUM_CORES=4 $(TOP_FLOW_TOOLS) \
	DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN*" \
	-o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc

.PHONY: top-synth top-floorplan top-place top-early

top-synth: $(TOP_NETLIST)

$(TOP_NETLIST): $(TOP_RTL) constraints/amethyst_ni.sdc $(TOP_TILE_VIEWS)/ni_tile_slow.lib tools/synth_amethyst_ni.tcl
	mkdir -p $(TOP_DIR)/synth
	THREADS=4 $(TOP_SYNTH) $(TOP_DIR)/synth $(TOP_TILE_VIEWS)/ni_tile_slow.lib $(TOP_RTL) \
		> $(TOP_DIR)/synth/synth.log 2>&1 || (tail -20 $(TOP_DIR)/synth/synth.log; false)
	cat $(TOP_DIR)/synth/summary.txt

$(TOP_RESULTS)/1_2_yosys.v: $(TOP_NETLIST) constraints/amethyst_ni.sdc $(wildcard flow/amethyst_ni/*.tcl flow/amethyst_ni/*.mk) \
	flow/spares.tcl flow/spare_group.tcl scripts/spare_sites.py
	mkdir -p $(TOP_RESULTS)
	cp $(TOP_NETLIST) $@
	cp constraints/amethyst_ni.sdc $(TOP_RESULTS)/1_2_yosys.sdc
	rm -f $(TOP_RESULTS)/1_synth.odb

top-floorplan: $(TOP_RESULTS)/1_2_yosys.v
	$(TOP_FLOW) floorplan

top-place: top-floorplan
	$(TOP_FLOW) place
	$(TOP_FLOW) RUN_SCRIPT=$(abspath flow/amethyst_ni/place_report.tcl) run > $(TOP_DIR)/place_report.txt 2>&1 \
		|| (tail -20 $(TOP_DIR)/place_report.txt; false)
	grep -h -E "^(Scan swap|L outline)" $(TOP_DIR)/logs/asap7/amethyst_ni/base/*.log
	grep -E "^Placement" $(TOP_DIR)/place_report.txt
	$(TOP_FLOW) RUN_SCRIPT=$(abspath flow/amethyst_ni/export.tcl) run > $(TOP_DIR)/export.log 2>&1 \
		|| (tail -20 $(TOP_DIR)/export.log; false)

# Sign-off's early checks on the placed top, or on the synthesized netlist before a placement.
# The scan exceptions name the chains, which only the placed top has, so a netlist run can't
# match them.
top-early: $(TOP_NETLIST)
	if [ -f $(TOP_DIR)/place/amethyst_ni.def ]; then \
	    signoff run signoff/amethyst_ni.toml --early $(TOP_DIR)/place/amethyst_ni.def; \
	else \
	    signoff run signoff/amethyst_ni.toml --early $(TOP_NETLIST); \
	fi

# Clock tree, routing and finishing in the same work folder, each stage after the one before.
# Global routing alone (top-grt) is where the corridor and M7 over the west leg are judged.
.PHONY: top-cts top-grt top-route top-final top-signoff

top-cts: top-place
	$(TOP_FLOW) cts

top-grt: top-cts
	$(TOP_FLOW) grt

top-route: top-cts
	$(TOP_FLOW) route

# Sign-off reads the DEF and GDS of the finished top, with the tile's GDS merged, from the
# final folder.
top-final: top-route
	$(TOP_FLOW) finish
	mkdir -p $(TOP_DIR)/final
	cp $(TOP_RESULTS)/6_final.def $(TOP_DIR)/final/amethyst_ni.def
	cp $(TOP_RESULTS)/6_final.gds $(TOP_DIR)/final/amethyst_ni.gds
	cp $(TOP_RESULTS)/6_final.v $(TOP_DIR)/final/amethyst_ni.v

TOP_SIGNOFF_JOBS ?= 4

top-signoff: top-final
	signoff run signoff/amethyst_ni.toml -j $(TOP_SIGNOFF_JOBS)
