# Second equivalence check of the placed tile, against the RTL as the open front end reads it

RTL_EQ_DIR ?= $(TILE_BUILD)/equivalence_rtl
RTL_EQ_NETLIST ?= $(TILE_BUILD)/place/ni_tile.v
RTL_EQ_SOURCES := rtl/ni_pkg.sv flow/ni_tile/ni_clock_gate_box.sv $(filter-out rtl/ni_pkg.sv,$(TILE_RTL))
RTL_EQ_TIMEOUT ?= 1800

# Only the line "Networks are equivalent." passes. A difference, an undecided proof or a
# time-out fails.
tile-equivalence-rtl:
	test -f $(RTL_EQ_NETLIST) || { echo "tile-equivalence-rtl: no netlist $(RTL_EQ_NETLIST)"; exit 1; }
	rm -rf $(RTL_EQ_DIR) && mkdir -p $(RTL_EQ_DIR)
	SIDE=rtl SOURCES="$(RTL_EQ_SOURCES)" OUT=$(RTL_EQ_DIR)/rtl_cells \
	    yosys -q -l $(RTL_EQ_DIR)/rtl.log -c flow/ni_tile/equivalence_read.tcl > /dev/null
	SIDE=netlist LIBRARIES="$(TILE_LIBS)" NETLIST=$(RTL_EQ_NETLIST) OUT=$(RTL_EQ_DIR)/netlist_cells \
	    yosys -q -l $(RTL_EQ_DIR)/netlist.log -c flow/ni_tile/equivalence_read.tcl > /dev/null
	python3 scripts/gated_clocks_to_enables.py $(RTL_EQ_DIR)/rtl_cells.json $(RTL_EQ_DIR)/rtl.json \
	    ni_tile ni_clock_gate clk:enable:test_enable:gated_clk
	python3 scripts/gated_clocks_to_enables.py $(RTL_EQ_DIR)/netlist_cells.json $(RTL_EQ_DIR)/netlist.json \
	    ni_tile ICGx1_ASAP7_75t_R CLK:ENA:SE:GCLK
	RTL_JSON=$(RTL_EQ_DIR)/rtl.json NETLIST_JSON=$(RTL_EQ_DIR)/netlist.json OUT=$(RTL_EQ_DIR)/miter \
	    yosys -q -l $(RTL_EQ_DIR)/miter.log -c flow/ni_tile/equivalence_miter.tcl > /dev/null
	grep -h -E '^ +[0-9]+ +[$$]_DFF' $(RTL_EQ_DIR)/rtl_cells.stat $(RTL_EQ_DIR)/netlist_cells.stat
	@# An undecided proof leaves its reduced miter in the working folder, so ABC runs in the run's own.
	cd $(RTL_EQ_DIR) && { TMPDIR=/tmp timeout $(RTL_EQ_TIMEOUT) yosys-abc -c "read_aiger miter.aig; print_stats; dprove -v" \
	    > proof.log 2>&1; echo "exit $$?" >> proof.log; }
	tail -3 $(RTL_EQ_DIR)/proof.log
	grep -q -x "Networks are equivalent.  Time = .*" $(RTL_EQ_DIR)/proof.log

.PHONY: tile-equivalence-rtl
