# Power of the block under every top bench workload that moves data, against the power virus

FLOW_HOME ?= /opt/orfs/flow
WORKLOAD_DIR := build/workloads

# A flat session holds about 5 GB, so two run side by side, with two threads each, and so do the
# simulations.
WORKLOAD_JOBS ?= 2
WORKLOAD_THREADS ?= 2
WORKLOAD_POWER_THREADS ?= 2
include tools/workload_activity.mk

# routed levels and their parasitics, as flat timing reads them
WORKLOAD_TILE_NETLIST ?= build/ni_tile/final/ni_tile.v
WORKLOAD_TOP_NETLIST ?= build/amethyst_ni/final/amethyst_ni.v
WORKLOAD_TILE_SPEF ?= build/ni_tile/orfs/results/asap7/ni_tile/base/6_final.spef
WORKLOAD_TOP_SPEF ?= build/amethyst_ni/results/asap7/amethyst_ni/base/6_final.spef
WORKLOAD_SDC ?= constraints/amethyst_ni.sdc

# Windows as their start in ps of simulated time and their length in cycles. Each lies where its
# test keeps every tile busy with its own generator, or for a directed test in its busiest stretch,
# under the bench's default seed, and the wrapper fails the run when it does not (its rule for
# each test). The virus takes the window of the virus activity file. The wrapper samples on falling
# edges, the Nth at N x 943 ps, from the first edge at or after the start.
# The starts are those of release 1.0 times 943 / 940, because its simulations ran the clock at
# 940 ps, so every window takes the same cycles as there (the virus 1004 to 5003). Release 1.5's
# tile takes requests in other cycles after a grant, which moved the steady parts of credits and
# registers, so those two start at the middle edge of the stretch of steady starts that make
# workload-windows finds. Release 1.6 moved credits again, and left reset a steady part of at most
# 128 cycles, so reset takes 120 cycles from the middle edge of its later stretch.
WORKLOAD_PERIOD_PS := 943
WINDOW_virus      := 946010 4000
WINDOW_throughput := 188600 1600
WINDOW_random     := 188600 2600
WINDOW_credits    := 5754186 300
WINDOW_reset      := 1399412 120
WINDOW_ordering   := 1640820 180
WINDOW_registers  := 1597442 110
WINDOW_locks      := 179170 80
WINDOW_latency    := 37720 640
WORKLOADS := virus throughput random credits reset ordering registers locks latency

.PHONY: workload-power workload-activity

# cell models for the netlists: the platform models only the RVT cells, so the LVT and SLVT models
# are copies with the suffix changed and the shared primitives left out
WORKLOAD_CELLS := $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v))

$(WORKLOAD_DIR)/cells_L.v $(WORKLOAD_DIR)/cells_SL.v: $(WORKLOAD_CELLS)
	test -n "$(WORKLOAD_CELLS)" || { echo "workload-power: no cell models in $(FLOW_HOME)"; exit 1; }
	mkdir -p $(WORKLOAD_DIR)
	for vt in L SL; do \
	    awk -v vt=$$vt '/^primitive/ { skip = 1 } \
	        !skip { if ($$1 == "module") sub(/_ASAP7_75t_R/, "_ASAP7_75t_" vt, $$2); print } \
	        /^endprimitive/ { skip = 0 }' $(WORKLOAD_CELLS) > $(WORKLOAD_DIR)/cells_$$vt.v || exit 1; \
	done

# netlists, the package, the bench files of the design JSON and the wrapper
WORKLOAD_JSON ?= design.json

$(WORKLOAD_DIR)/activity.f: $(WORKLOAD_DIR)/cells_L.v $(WORKLOAD_TILE_NETLIST) $(WORKLOAD_TOP_NETLIST) rtl/ni_pkg.sv \
    $(WORKLOAD_JSON) tb/amethyst_ni_tb.sv tb/amethyst_ni_tb_pkg.sv tb/amethyst_ni_workload_tb.sv
	python3 -c 'import json, os, sys; \
	    bench = json.load(open("$(WORKLOAD_JSON)"))["bench"]["files"]; \
	    files = sys.argv[1:] + bench + ["tb/amethyst_ni_workload_tb.sv"]; \
	    missing = [f for f in files if not os.path.isfile(f)]; \
	    missing and sys.exit("workload-power: missing " + " ".join(missing)); \
	    print("\n".join(os.path.abspath(f) for f in files))' \
	    $(WORKLOAD_CELLS) $(WORKLOAD_DIR)/cells_L.v $(WORKLOAD_DIR)/cells_SL.v \
	    $(WORKLOAD_TILE_NETLIST) $(WORKLOAD_TOP_NETLIST) rtl/ni_pkg.sv > $@ || { rm -f $@; exit 1; }

# nets that cross a tile edge, with both halves joined
$(WORKLOAD_DIR)/boundary.spef: $(WORKLOAD_TOP_SPEF) $(WORKLOAD_TILE_SPEF) scripts/flat_timing.tcl
	mkdir -p $(WORKLOAD_DIR)
	HIER_TOP_SPEF=$(WORKLOAD_TOP_SPEF) HIER_TILE_SPEF=$(WORKLOAD_TILE_SPEF) HIER_STEP=boundary \
	    HIER_BOUNDARY_SPEF=$@.partial tclsh scripts/flat_timing.tcl
	mv $@.partial $@

# $(call workload_steps,TEST)
define workload_steps
$(WORKLOAD_DIR)/$(1).saif: $(WORKLOAD_DIR)/activity.f
	$$(call workload_run,$(WORKLOAD_DIR)/activity.f,$(1),$(word 1,$(WINDOW_$(1))),$(word 2,$(WINDOW_$(1))),$$@,$(WORKLOAD_DIR)/$(1)_activity.log)

$(WORKLOAD_DIR)/$(1)_power.txt: $(WORKLOAD_DIR)/$(1).saif $(WORKLOAD_DIR)/boundary.spef $(WORKLOAD_SDC) \
    scripts/workload_power.tcl scripts/flat_timing.tcl
	rm -f $$@
	FLOW_HOME=$(FLOW_HOME) HIER_TILE_NETLIST=$(WORKLOAD_TILE_NETLIST) HIER_TOP_NETLIST=$(WORKLOAD_TOP_NETLIST) \
	    HIER_TILE_SPEF=$(WORKLOAD_TILE_SPEF) HIER_TOP_SPEF=$(WORKLOAD_TOP_SPEF) \
	    HIER_BOUNDARY_SPEF=$(WORKLOAD_DIR)/boundary.spef HIER_SDC=$(WORKLOAD_SDC) SIGNOFF_MODE=func \
	    WORKLOAD_NAME=$(1) WORKLOAD_SAIF=$(WORKLOAD_DIR)/$(1).saif WORKLOAD_WORK=$(WORKLOAD_DIR)/work_$(1) \
	    WORKLOAD_RESULT=$$@ sta -no_init -no_splash -threads $(WORKLOAD_POWER_THREADS) -exit scripts/workload_power.tcl \
	    > $(WORKLOAD_DIR)/$(1)_power.log 2>&1; status=$$$$?; \
	grep -E '^workload_power' $(WORKLOAD_DIR)/$(1)_power.log; \
	test $$$$status -eq 0 && test -s $$@ || { rm -f $$@; exit 1; }
endef
$(foreach test,$(WORKLOADS),$(eval $(call workload_steps,$(test))))

workload-activity: $(foreach test,$(WORKLOADS),$(WORKLOAD_DIR)/$(test).saif)

# The table and the verdicts, made afresh each time. The virus must draw the most, and latency,
# whose traffic is nearly nil, at most this share of it.
WORKLOAD_LATENCY_SHARE := 0.60

workload-power:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j $(WORKLOAD_JOBS) \
	    $(foreach test,$(WORKLOADS),$(WORKLOAD_DIR)/$(test)_power.txt)
	python3 scripts/workload_table.py --dir $(WORKLOAD_DIR) --period-ps $(WORKLOAD_PERIOD_PS) \
	    --latency-share $(WORKLOAD_LATENCY_SHARE) --out $(WORKLOAD_DIR)/workloads.rst $(WORKLOADS)

# window traces and their check
include tools/workload_windows.mk
