# Virus activity of both routed levels and the combined IR-drop map per rail

FLOW_HOME ?= /opt/orfs/flow
include tools/virus_activity.mk

IR_DIR := build/ir
IR_THREADS ?= 4

# routed levels
IR_TILE_NETLIST ?= build/ni_tile/final/ni_tile.v
IR_TILE_DEF ?= build/ni_tile/final/ni_tile.def
IR_TILE_SPEF ?= build/ni_tile/orfs/results/asap7/ni_tile/base/6_final.spef
IR_TILE_LEF ?= build/ni_tile/views/ni_tile.lef
IR_TILE_LIB ?= build/ni_tile/views/ni_tile_typical.lib
IR_TOP_NETLIST ?= build/amethyst_ni/final/amethyst_ni.v
IR_TOP_DEF ?= build/amethyst_ni/final/amethyst_ni.def
IR_TOP_SPEF ?= build/amethyst_ni/results/asap7/amethyst_ni/base/6_final.spef

# bump feed points of the top, as sign-off takes them
IR_SOURCES ?= signoff/amethyst_ni.common.toml

# Virus windows, inside the steady traffic of each testbench's virus run. The top's generators
# start at cycle 18 and its bench measures from cycle 218 to 5218. The wrappers sample on falling
# edges, the Nth at N x 943 ps, from the first at or after the start. The starts are those of
# release 1.0 times 943 / 940, because its simulations ran the clock at 940 ps, so the windows
# take the same cycles as there: 1004 to 5003 at the top, and 2007 to 6006 in the tile, whose
# virus runs from reset to cycle 40,000 at an even rate.
IR_TOP_FROM_PS ?= 946010
IR_TOP_CYCLES ?= 4000
IR_TILE_FROM_PS ?= 1892019
IR_TILE_CYCLES ?= 4000

# The combined drop of every instance is judged at 1.25 times the virus power against the
# specification's 3% per rail.
IR_SCALE ?= 1.25
IR_LIMIT_PCT ?= 3.0

.PHONY: virus-activity ir-map

# cell models for the netlists: the platform models only the RVT cells, so the LVT and SLVT models
# are copies with the suffix changed and the shared primitives left out
IR_CELLS := $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v))

$(IR_DIR)/cells_L.v $(IR_DIR)/cells_SL.v: $(IR_CELLS)
	test -n "$(IR_CELLS)" || { echo "virus-activity: no cell models in $(FLOW_HOME)"; exit 1; }
	mkdir -p $(IR_DIR)
	for vt in L SL; do \
	    awk -v vt=$$vt '/^primitive/ { skip = 1 } \
	        !skip { if ($$1 == "module") sub(/_ASAP7_75t_R/, "_ASAP7_75t_" vt, $$2); print } \
	        /^endprimitive/ { skip = 0 }' $(IR_CELLS) > $(IR_DIR)/cells_$$vt.v || exit 1; \
	done

# netlists, the package, the testbench files of the level's design JSON and the wrapper
# $(call activity_files,JSON,NETLISTS,WRAPPER,LIST)
activity_files = python3 -c 'import json, os, sys; \
	bench = json.load(open(sys.argv[1]))["bench"]["files"]; \
	files = sys.argv[2].split() + bench + [sys.argv[3]]; \
	missing = [f for f in files if not os.path.isfile(f)]; \
	missing and sys.exit("virus-activity: missing " + " ".join(missing)); \
	print("\n".join(os.path.abspath(f) for f in files))' $(1) "$(2)" $(3) > $(4)

IR_CELL_FILES = $(IR_CELLS) $(IR_DIR)/cells_L.v $(IR_DIR)/cells_SL.v

IR_TILE_JSON ?= designs/ni_tile.json
IR_TOP_JSON ?= design.json

$(IR_DIR)/ni_tile_virus.saif: $(IR_TILE_NETLIST) $(IR_DIR)/cells_L.v tb/ni_tile_activity_tb.sv tb/ni_tile_tb.sv \
    $(IR_TILE_JSON)
	$(call activity_files,$(IR_TILE_JSON),$(IR_CELL_FILES) $(IR_TILE_NETLIST) rtl/ni_pkg.sv,tb/ni_tile_activity_tb.sv,$(IR_DIR)/ni_tile_activity.f)
	$(call activity_run,$(IR_DIR)/ni_tile_activity.f,ni_tile_activity_tb,bench.dut,$(IR_TILE_FROM_PS),$(IR_TILE_CYCLES),$@,$(IR_DIR)/ni_tile_activity.log)

$(IR_DIR)/amethyst_ni_virus.saif: $(IR_TOP_NETLIST) $(IR_TILE_NETLIST) $(IR_DIR)/cells_L.v tb/amethyst_ni_activity_tb.sv \
    tb/amethyst_ni_tb.sv tb/amethyst_ni_tb_pkg.sv $(IR_TOP_JSON)
	$(call activity_files,$(IR_TOP_JSON),$(IR_CELL_FILES) $(IR_TILE_NETLIST) $(IR_TOP_NETLIST) rtl/ni_pkg.sv,tb/amethyst_ni_activity_tb.sv,$(IR_DIR)/amethyst_ni_activity.f)
	$(call activity_run,$(IR_DIR)/amethyst_ni_activity.f,amethyst_ni_activity_tb,bench.dut,$(IR_TOP_FROM_PS),$(IR_TOP_CYCLES),$@,$(IR_DIR)/amethyst_ni_activity.log)

VIRUS_ACTIVITY := $(IR_DIR)/amethyst_ni_virus.saif $(IR_DIR)/ni_tile_virus.saif

virus-activity: $(VIRUS_ACTIVITY)

# IR drop of each level per rail at the virus activity, at the typical corner
IR_PLATFORM := $(FLOW_HOME)/platforms/asap7
IR_SCRIPT := scripts/ir_map.tcl

# A run passes only with exit 0, its summary written and no error or grid warning in its log.
# $(call ir_run,OUT,INPUTS[,OPENROAD_OPTIONS])
ir_run = mkdir -p $(1); rm -f $(1)/summary.txt; \
	env PLATFORM_DIR=$(IR_PLATFORM) IR_OUT=$(1) SIGNOFF_MODE=func $(2) \
	    openroad $(3) -exit -no_init -threads $(IR_THREADS) $(IR_SCRIPT) > $(1)/ir_map.log 2>&1; status=$$?; \
	grep -E "^(Activity|Feed points|Power|Copies|Percentage drop)|ERROR|WARNING PSM" $(1)/ir_map.log; \
	test $$status -eq 0 && test -s $(1)/summary.txt && ! grep -q -E "ERROR|WARNING PSM" $(1)/ir_map.log

# The tile's run is at its own virus activity. It also gives the power of each copy in the top's
# virus run, and the tile's drop at the busiest copy's activity, which the combined map takes.
$(IR_DIR)/ni_tile/summary.txt: $(IR_DIR)/ni_tile_virus.saif $(IR_DIR)/amethyst_ni_virus.saif $(IR_TILE_DEF) \
    $(IR_TILE_SPEF) constraints/ni_tile.sdc $(IR_SCRIPT)
	$(call ir_run,$(IR_DIR)/ni_tile,DEF=$(IR_TILE_DEF) SPEF=$(IR_TILE_SPEF) SDC=constraints/ni_tile.sdc \
	    SAIF=$(IR_DIR)/ni_tile_virus.saif SAIF_SCOPE=ni_tile_activity_tb/bench/dut \
	    COPIES_SAIF=$(IR_DIR)/amethyst_ni_virus.saif COPIES_SCOPE=amethyst_ni_activity_tb/bench/dut)

$(IR_DIR)/amethyst_ni/sources.txt: $(IR_SOURCES)
	mkdir -p $(IR_DIR)/amethyst_ni
	python3 -c 'import sys, tomllib; \
	    sources = tomllib.load(open(sys.argv[1], "rb")).get("power", {}).get("sources", {}); \
	    set(sources) == {"VDD", "VSS"} or sys.exit("ir-map: no power.sources for VDD and VSS in " + sys.argv[1]); \
	    print("\n".join(f"{net} {layer} {x} {y}" for net, points in sources.items() for layer, x, y in points))' \
	    $(IR_SOURCES) > $@ || { rm -f $@; exit 1; }

# The solver's drop map of a layer is filled only with the GUI loaded, so the top runs under an
# offscreen GUI.
$(IR_DIR)/amethyst_ni/summary.txt: $(IR_DIR)/amethyst_ni_virus.saif $(IR_DIR)/ni_tile/summary.txt \
    $(IR_DIR)/amethyst_ni/sources.txt $(IR_TOP_DEF) $(IR_TOP_SPEF) $(IR_TILE_LEF) $(IR_TILE_LIB) \
    constraints/amethyst_ni.sdc $(IR_SCRIPT)
	$(call ir_run,$(IR_DIR)/amethyst_ni,DEF=$(IR_TOP_DEF) SPEF=$(IR_TOP_SPEF) SDC=constraints/amethyst_ni.sdc \
	    SAIF=$(IR_DIR)/amethyst_ni_virus.saif SAIF_SCOPE=amethyst_ni_activity_tb/bench/dut \
	    TILE_LEF=$(IR_TILE_LEF) TILE_LIB=$(IR_TILE_LIB) COPIES=$(IR_DIR)/ni_tile/copies.txt \
	    SOURCES=$(IR_DIR)/amethyst_ni/sources.txt QT_QPA_PLATFORM=offscreen,-gui)

# combined map, its pictures and the verdict, made afresh each time
ir-map: $(IR_DIR)/amethyst_ni/summary.txt
	python3 scripts/ir_map_picture.py --tile $(IR_DIR)/ni_tile --top $(IR_DIR)/amethyst_ni --out $(IR_DIR) \
	    --scale $(IR_SCALE) --limit $(IR_LIMIT_PCT)
