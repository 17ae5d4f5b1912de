# Power of the routed block by level and class, under the virus and the latency workload

FLOW_HOME ?= /opt/orfs/flow
POWER_DIR ?= build/power-breakdown

# routed levels, the workload activity files with their joined parasitics, sign-off's own power
# and activity, and the ECO logs that count the stage's hold buffers
POWER_TILE_NETLIST ?= build/ni_tile/final/ni_tile.v
POWER_TOP_NETLIST ?= build/amethyst_ni/final/amethyst_ni.v
POWER_TILE_SPEF ?= build/ni_tile/orfs/results/asap7/ni_tile/base/6_final.spef
POWER_TOP_SPEF ?= build/amethyst_ni/results/asap7/amethyst_ni/base/6_final.spef
POWER_SAIF_DIR ?= build/workloads
POWER_SIGNOFF_DIR ?= build/signoff
POWER_TILE_ECO_LOG ?= build/ni_tile/eco.log
POWER_TOP_ECO_LOG ?= build/amethyst_ni/eco.log
POWER_SDC ?= constraints/amethyst_ni.sdc
POWER_WORKLOADS ?= virus latency
POWER_PERIOD_PS := 943

# A flat session holds about 5 GB, so two run side by side with two threads each.
POWER_JOBS ?= 2
POWER_THREADS ?= 2

.PHONY: power-breakdown power-breakdown-flat

# $(call power_flat_steps,WORKLOAD)
define power_flat_steps
$(POWER_DIR)/flat_$(1)/instances.tsv: $(POWER_SAIF_DIR)/$(1).saif scripts/power_breakdown.tcl scripts/flat_timing.tcl \
    scripts/workload_power.tcl
	rm -f $$@
	mkdir -p $(POWER_DIR)/flat_$(1)
	FLOW_HOME=$(FLOW_HOME) HIER_TILE_NETLIST=$(POWER_TILE_NETLIST) HIER_TOP_NETLIST=$(POWER_TOP_NETLIST) \
	    HIER_TILE_SPEF=$(POWER_TILE_SPEF) HIER_TOP_SPEF=$(POWER_TOP_SPEF) \
	    HIER_BOUNDARY_SPEF=$(POWER_SAIF_DIR)/boundary.spef HIER_SDC=$(POWER_SDC) SIGNOFF_MODE=func \
	    WORKLOAD_NAME=$(1) WORKLOAD_SAIF=$(POWER_SAIF_DIR)/$(1).saif POWER_WORK=$(POWER_DIR)/flat_$(1) \
	    sta -no_init -no_splash -threads $(POWER_THREADS) -exit scripts/power_breakdown.tcl \
	    > $(POWER_DIR)/flat_$(1).log 2>&1; status=$$$$?; \
	grep -E '^power_breakdown' $(POWER_DIR)/flat_$(1).log; \
	test $$$$status -eq 0 && test -s $$@ || { rm -f $$@; exit 1; }
endef
$(foreach workload,$(POWER_WORKLOADS),$(eval $(call power_flat_steps,$(workload))))

power-breakdown-flat: $(foreach workload,$(POWER_WORKLOADS),$(POWER_DIR)/flat_$(workload)/instances.tsv)

# The tables are made afresh each time from the flat results and sign-off's files.
power-breakdown:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j $(POWER_JOBS) power-breakdown-flat
	python3 scripts/power_breakdown.py --out $(POWER_DIR) --period-ps $(POWER_PERIOD_PS) \
	    --liberty-dir $(FLOW_HOME)/platforms/asap7/lib/NLDM \
	    --tile-netlist $(POWER_TILE_NETLIST) --top-netlist $(POWER_TOP_NETLIST) \
	    --tile-eco-log $(POWER_TILE_ECO_LOG) --top-eco-log $(POWER_TOP_ECO_LOG) \
	    --signoff-dir $(POWER_SIGNOFF_DIR) $(POWER_WORKLOADS)
