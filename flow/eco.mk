# ECO stage of each level, on the routed and finished database

# flow/eco.tcl repairs what the extracted wires leave under these margins (in ps) and routes only
# what it changed. The final report and the GDS are then made again from its database, and the final
# folder takes the new files. With nothing to repair, the stage leaves every file as it was. The
# hold margins are the specification's for each level. The tile's stage also narrows the spread
# of its registers' clock arrivals at the slow corner to TILE_CLOCK_SPREAD ps (flow/tile_clocks.tcl),
# which keeps the tile's skew figure under 47 ps. That figure reads about 22 ps above the spread,
# a gap between early and late arrivals that stays with every derate at 1.0 and whose cause we
# have not found.
TILE_ECO_SETUP_MARGIN ?= 5
TILE_CLOCK_SPREAD ?= 24
TOP_ECO_SETUP_MARGIN ?= 5
TILE_ECO_HOLD_MARGIN ?= 2.1
TOP_ECO_HOLD_MARGIN ?= 10.2
ECO_ARGS = RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=6_eco

.PHONY: tile-eco top-eco

tile-eco: tile-final
	$(TILE_FLOW) $(ECO_ARGS) ECO_CLOCK_TCL=$(abspath flow/tile_clocks.tcl) TILE_CLOCK_SPREAD=$(TILE_CLOCK_SPREAD) \
	    ECO_SETUP_MARGIN=$(TILE_ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(TILE_ECO_HOLD_MARGIN) ECO_STATUS=$(TILE_RESULTS)/6_eco_status.txt run > $(TILE_BUILD)/eco.log 2>&1 \
	    || { tail -20 $(TILE_BUILD)/eco.log; exit 1; }
	grep -E "^ECO" $(TILE_BUILD)/eco.log
	if grep -qx changed $(TILE_RESULTS)/6_eco_status.txt; then \
	    $(TILE_FLOW) do-6_report do-gds > $(TILE_BUILD)/eco_finish.log 2>&1 || { tail -20 $(TILE_BUILD)/eco_finish.log; exit 1; }; \
	    cp $(TILE_RESULTS)/6_final.def $(TILE_FINAL)/ni_tile.def; \
	    cp $(TILE_RESULTS)/6_final.gds $(TILE_FINAL)/ni_tile.gds; \
	    cp $(TILE_RESULTS)/6_final.v $(TILE_FINAL)/ni_tile.v; \
	else \
	    grep -qx unchanged $(TILE_RESULTS)/6_eco_status.txt; \
	fi

# The top's first pass repairs on estimated wires around every buffer it adds, and the clock
# buffers that it adds to balance the tile pins move the arrivals of nearby paths, so its result
# can miss the margin once extracted (release 1.6: -3.0 ps after the first pass). The stage
# therefore runs again on its own finished database until a pass finds nothing to repair, and
# fails if it still repairs after TOP_ECO_PASSES passes. eco.log holds every pass.
TOP_ECO_PASSES ?= 5

top-eco: top-final
	rm -f $(TOP_DIR)/eco.log
	for pass in $$(seq $(TOP_ECO_PASSES)); do \
	    echo "ECO pass $$pass" >> $(TOP_DIR)/eco.log; \
	    $(TOP_FLOW) $(ECO_ARGS) ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) ECO_STATUS=$(TOP_RESULTS)/6_eco_status.txt run >> $(TOP_DIR)/eco.log 2>&1 \
	        || { tail -20 $(TOP_DIR)/eco.log; exit 1; }; \
	    if grep -qx unchanged $(TOP_RESULTS)/6_eco_status.txt; then \
	        grep -E "^ECO" $(TOP_DIR)/eco.log; \
	        exit 0; \
	    fi; \
	    grep -qx changed $(TOP_RESULTS)/6_eco_status.txt || exit 1; \
	    $(TOP_FLOW) do-6_report do-gds > $(TOP_DIR)/eco_finish.log 2>&1 || { tail -20 $(TOP_DIR)/eco_finish.log; exit 1; }; \
	    grep -h "^worst slack" $(TOP_DIR)/reports/asap7/amethyst_ni/base/6_finish.rpt | sed "s/^/ECO pass $$pass, extracted: /" >> $(TOP_DIR)/eco.log; \
	    cp $(TOP_RESULTS)/6_final.def $(TOP_DIR)/final/amethyst_ni.def; \
	    cp $(TOP_RESULTS)/6_final.gds $(TOP_DIR)/final/amethyst_ni.gds; \
	    cp $(TOP_RESULTS)/6_final.v $(TOP_DIR)/final/amethyst_ni.v; \
	done; \
	grep -E "^ECO" $(TOP_DIR)/eco.log; \
	echo "top-eco: a repair in each of $(TOP_ECO_PASSES) passes"; \
	exit 1
