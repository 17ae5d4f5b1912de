# The fixed resource_ok cone of release 1.5 at SS: the worst setup path into the tile's ready
# flops and the worst through a release grant, on the routed tile's extracted wires
READY_DIR := build/ready-path
READY_NETLIST ?= build/ni_tile/final/ni_tile.v
READY_SPEF ?= build/ni_tile/orfs/results/asap7/ni_tile/base/6_final.spef
READY_FLOOR_PS ?= 15

.PHONY: ready-path

ready-path:
	mkdir -p $(READY_DIR)
	FLOW_HOME=$(FLOW_HOME) READY_NETLIST=$(READY_NETLIST) READY_SPEF=$(READY_SPEF) READY_SDC=constraints/ni_tile.sdc \
	    READY_FLOOR_PS=$(READY_FLOOR_PS) READY_WORK=$(READY_DIR)/liberty \
	    sta -no_init -exit scripts/ready_path.tcl > $(READY_DIR)/ready_path.log 2>&1; status=$$?; \
	grep "^ready_path:" $(READY_DIR)/ready_path.log; \
	[ $$status -eq 0 ] && tail -1 $(READY_DIR)/ready_path.log | grep -q "^ready_path: PASS"
