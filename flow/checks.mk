# Project checks outside sign-off: four-state simulation, SLVT share and channel widths

FLOW_HOME ?= /opt/orfs/flow
include tools/xcheck.mk

CHECKS_DIR := build/checks
XCHECK_DIR := $(CHECKS_DIR)/xcheck

# design JSONs and bench folder, release 1.1's unless the ECO's are given
XCHECK_TILE_JSON ?= designs/ni_tile.json
XCHECK_TOP_JSON ?= design.json
XCHECK_BENCHES ?= tb

.PHONY: xcheck xcheck-tile xcheck-top xcheck-netlist vt-share channels

# RTL of a level in the order of its design JSON, each pattern expanded, then the bench
# $(call design_files,JSON,BENCH,LIST)
design_files = python3 -c 'import glob, json, os, sys; \
	files = [f for p in json.load(open(sys.argv[1]))["files"] for f in (sorted(glob.glob(p)) or sys.exit("no file matches " + p))]; \
	print("\n".join(os.path.abspath(f) for f in files + sys.argv[2:]))' $(1) $(2) > $(3)

# four-state simulation of the RTL, both levels
xcheck:
	status=0; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) xcheck-tile || status=1; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) xcheck-top || status=1; \
	exit $$status

xcheck-tile:
	mkdir -p $(XCHECK_DIR)
	$(call design_files,$(XCHECK_TILE_JSON),$(XCHECK_BENCHES)/ni_tile_xcheck_tb.sv,$(XCHECK_DIR)/ni_tile.f)
	$(call xcheck_run,$(XCHECK_DIR)/ni_tile.f,ni_tile_xcheck_tb,$(XCHECK_DIR)/ni_tile.log)

xcheck-top:
	mkdir -p $(XCHECK_DIR)
	$(call design_files,$(XCHECK_TOP_JSON),$(XCHECK_BENCHES)/amethyst_ni_xcheck_tb.sv,$(XCHECK_DIR)/amethyst_ni.f)
	$(call xcheck_run,$(XCHECK_DIR)/amethyst_ni.f,amethyst_ni_xcheck_tb,$(XCHECK_DIR)/amethyst_ni.log)

# Four-state simulation of the synthesized tile. The platform models only the RVT cells, so the
# LVT and SLVT models are copies with the suffix changed and the shared primitives left out.
XCHECK_NETLIST ?= build/ni_tile/synth/ni_tile.v
XCHECK_CELLS := $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v))

xcheck-netlist:
	test -f $(XCHECK_NETLIST) || { echo "xcheck: no netlist $(XCHECK_NETLIST)"; exit 1; }
	test -n "$(XCHECK_CELLS)" || { echo "xcheck: no cell models in $(FLOW_HOME)"; exit 1; }
	mkdir -p $(XCHECK_DIR)
	for vt in L SL; do \
	    awk -v vt=$$vt '/^primitive/ { skip = 1 } \
	        !skip { if ($$1 == "module") sub(/_ASAP7_75t_R/, "_ASAP7_75t_" vt, $$2); print } \
	        /^endprimitive/ { skip = 0 }' $(XCHECK_CELLS) > $(XCHECK_DIR)/cells_$$vt.v || exit 1; \
	done
	printf '%s\n' $(abspath $(XCHECK_CELLS) $(XCHECK_DIR)/cells_L.v $(XCHECK_DIR)/cells_SL.v \
	    $(XCHECK_NETLIST) rtl/ni_pkg.sv tb/ni_tile_xcheck_tb.sv) > $(XCHECK_DIR)/ni_tile_netlist.f
	$(call xcheck_run,$(XCHECK_DIR)/ni_tile_netlist.f,ni_tile_xcheck_tb,$(XCHECK_DIR)/ni_tile_netlist.log,$(XCHECK_NETLIST_OPTIONS))

# SLVT share of the placed levels, the tiles left out at the top
VT_TILE_DEF ?= build/ni_tile/place/ni_tile.def
VT_TOP_DEF ?= build/amethyst_ni/place/amethyst_ni.def

vt-share:
	status=0; \
	tclsh scripts/check_vt_share.tcl $(VT_TILE_DEF) || status=1; \
	tclsh scripts/check_vt_share.tcl $(VT_TOP_DEF) ni_tile || status=1; \
	exit $$status

# channels between the tiles of the placed top
CHANNELS_DEF ?= build/amethyst_ni/place/amethyst_ni.def
CHANNELS_LEF ?= build/ni_tile/views/ni_tile.lef

channels:
	tclsh scripts/check_channels.tcl $(CHANNELS_DEF) $(CHANNELS_LEF)
