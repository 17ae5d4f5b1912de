# ni_tile tool steps: gatesyn synthesis, laypnr on OpenROAD-flow-scripts, eqcheck

THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
ASAP7 := $(FLOW_HOME)/platforms/asap7

TILE_BUILD := build/ni_tile
TILE_SDC := constraints/ni_tile.sdc
TILE_RTL := rtl/ni_pkg.sv $(sort $(wildcard rtl/ni_tile_*.sv)) rtl/ni_tile.sv
TILE_LIBS := $(sort $(wildcard $(ASAP7)/lib/NLDM/asap7sc7p5t_*_[RL]VT_SS_nldm_2*.lib*))

# synthesis
TILE_NETLIST := $(TILE_BUILD)/synth/ni_tile.v

$(TILE_NETLIST): $(TILE_RTL) rtl/ni_clock_gate.sv flow/ni_tile/ni_clock_gate_cell.v tools/synth_ni_tile.tcl constraints/ni_tile.sdc
	mkdir -p $(TILE_BUILD)/synth
	THREADS=$(THREADS) gatesyn tools/synth_ni_tile.tcl $(TILE_BUILD)/synth \
	    rtl/ni_pkg.sv flow/ni_tile/ni_clock_gate_cell.v $(filter-out rtl/ni_pkg.sv,$(TILE_RTL)) \
	    > $(TILE_BUILD)/synth/synth.log 2>&1 || (tail -20 $(TILE_BUILD)/synth/synth.log; exit 1)
	grep -E "FLOW-040" $(TILE_BUILD)/synth/synth.log

# layout: the flow takes the netlist as its own synthesis result
TILE_RESULTS := $(CURDIR)/$(TILE_BUILD)/orfs/results/asap7/ni_tile/base
TILE_LOGS := $(CURDIR)/$(TILE_BUILD)/orfs/logs/asap7/ni_tile/base
TILE_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/flow/ni_tile/config.mk WORK_HOME=$(CURDIR)/$(TILE_BUILD)/orfs \
    OPENROAD_EXE=/usr/local/bin/laypnr NUM_CORES=$(THREADS) \
    DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*" \
    -o $(TILE_RESULTS)/1_2_yosys.v -o $(TILE_RESULTS)/1_2_yosys.sdc

# make -o keeps the flow from redoing its own synthesis, and also from seeing a new netlist,
# so every run after a new netlist starts from an empty work folder.
$(TILE_RESULTS)/1_2_yosys.v: $(TILE_NETLIST) $(TILE_SDC) $(wildcard flow/ni_tile/*) flow/spares.tcl flow/spare_group.tcl
	rm -rf $(TILE_BUILD)/orfs
	mkdir -p $(TILE_RESULTS)
	cp $(TILE_NETLIST) $(TILE_RESULTS)/1_2_yosys.v
	cp $(TILE_SDC) $(TILE_RESULTS)/1_2_yosys.sdc

tile-floorplan: $(TILE_RESULTS)/1_2_yosys.v
	$(TILE_FLOW) floorplan

TILE_PLACED := $(TILE_BUILD)/place/ni_tile.def

tile-place: $(TILE_RESULTS)/1_2_yosys.v
	$(TILE_FLOW) place
	mkdir -p $(TILE_BUILD)/place
	RESULTS=$(TILE_RESULTS) OUT=$(CURDIR)/$(TILE_BUILD)/place \
	    laypnr -exit -no_init -threads $(THREADS) flow/ni_tile/export.tcl > $(TILE_BUILD)/place/export.log 2>&1
	@# An SDC name that matched nothing is only a warning in the flow's logs.
	@if grep -h -E "STA-0366|not found" \
	    $(TILE_LOGS)/1_synth.log $(TILE_LOGS)/2_1_floorplan.log; then \
	    echo "ni_tile: the SDC names something that the netlist lacks"; exit 1; fi
	@grep -h -E "^(Scan|Outline|Clock gates|Placement checks)" $(TILE_LOGS)/*.log

# clock tree, routing and finishing in the same work folder, each stage after the one before
TILE_FINAL := $(TILE_BUILD)/final

tile-cts: tile-place
	$(TILE_FLOW) cts

tile-route: tile-cts
	$(TILE_FLOW) route

# Sign-off reads the DEF and GDS of the finished tile from the final folder.
tile-final: tile-route
	$(TILE_FLOW) finish
	mkdir -p $(TILE_FINAL)
	cp $(TILE_RESULTS)/6_final.def $(TILE_FINAL)/ni_tile.def
	cp $(TILE_RESULTS)/6_final.gds $(TILE_FINAL)/ni_tile.gds
	cp $(TILE_RESULTS)/6_final.v $(TILE_FINAL)/ni_tile.v

# scan shift through every chain of the routed netlist
tile-scan:
	scripts/tile_scan_shift.sh $(TILE_FINAL)/ni_tile.v $(TILE_RESULTS)/scan_chains.txt $(TILE_BUILD)/scan

TILE_SIGNOFF_JOBS ?= 4

tile-signoff: tile-final
	status=0; \
	signoff run signoff/ni_tile.toml -j $(TILE_SIGNOFF_JOBS) || status=1; \
	$(MAKE) tile-scan || status=1; \
	exit $$status

# Abstract and timing views for the top, from the routed tile once it exists and from the placed
# one before, one corner a session, because a session with several corners writes the slow
# clock-to-output into the fast view.
TILE_VIEWS := $(TILE_BUILD)/views
TILE_VIEW_CORNERS := slow:SS fast:FF typical:TT
TILE_VIEW_RESULTS = $(TILE_RESULTS)
TILE_VIEW_TARGET = views

tile-views:
	mkdir -p $(TILE_VIEWS)
	for entry in $(TILE_VIEW_CORNERS); do \
	    corner=$${entry%%:*}; libs="$(ASAP7)/lib/NLDM/asap7sc7p5t_*_[RL]VT_$${entry##*:}_nldm_2[12]*.lib*"; \
	    TILE_VIEW=1 VIEW_CORNER=$$corner VIEW_LIBS="$$(echo $$libs)" TILE_ROOT=$(CURDIR) FLOW_HOME=$(FLOW_HOME) \
	    RESULTS=$(TILE_VIEW_RESULTS) OUT=$(CURDIR)/$(TILE_VIEWS) \
	    laypnr -exit -no_init -threads $(THREADS) flow/ni_tile/views.tcl > $(TILE_VIEWS)/$$corner.log 2>&1 \
	    || { tail -20 $(TILE_VIEWS)/$$corner.log; exit 1; }; \
	    sed -i '1c\/* ni_tile timing view, corner '$$corner', written by make $(TILE_VIEW_TARGET) (flow/ni_tile/views.tcl) */' \
	        $(TILE_VIEWS)/ni_tile_$$corner.lib || exit 1; \
	done
	sed -i '1c\# ni_tile abstract, written by make $(TILE_VIEW_TARGET) (flow/ni_tile/views.tcl)' $(TILE_VIEWS)/ni_tile.lef
	ls -l $(TILE_VIEWS)

# The committed views, which sign-off holds equal to these under [[rebuilt]]
tile-views-commit: tile-views
	mkdir -p views/ni_tile
	cp $(TILE_VIEWS)/ni_tile.lef $(foreach corner,slow fast typical,$(TILE_VIEWS)/ni_tile_$(corner).lib) views/ni_tile/

# Equivalence of the placed netlist with the design as synthesis read it, scan held off.
# The scan outputs are taken off both sides, because the chains drive them only in layout.
# eqcheck refuses paths through the build folder's link, so the job runs in its real folder.
TILE_EQ = $(shell mkdir -p $(TILE_BUILD)/eqcheck && realpath $(TILE_BUILD)/eqcheck)

tile-equivalence:
	rm -rf $(TILE_EQ)/in && mkdir -p $(TILE_EQ)/in
	sed -e 's/, scan_out);$$/);/' -e '/^  output \[3:0\] scan_out;$$/d' $(TILE_BUILD)/synth/words.v > $(TILE_EQ)/in/reference.v
	RESULTS=$(TILE_RESULTS) OUT=$(TILE_EQ)/in \
	    laypnr -exit -no_init tools/eqcheck_ni_tile_netlist.tcl > $(TILE_EQ)/netlist.log 2>&1
	cp -r $(TILE_BUILD)/synth/stages $(TILE_EQ)/in/stages
	sed -e "s|@LIBS@|$(foreach lib,$(TILE_LIBS),'$(lib)',)|" -e 's|,]|]|' -e 's|@THREADS@|$(THREADS)|' \
	    tools/eqcheck_ni_tile.yaml > $(TILE_EQ)/job.yaml
	cd $(TILE_EQ) && eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; grep Verdict eqcheck.log; exit $$status

# The same placed netlist against the RTL through the open front end and prover
include flow/ni_tile/equivalence_rtl.mk

.PHONY: tile-floorplan tile-place tile-cts tile-route tile-final tile-scan tile-signoff tile-views tile-views-commit tile-equivalence
