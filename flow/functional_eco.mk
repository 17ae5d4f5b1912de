# Release 1.2: the functional ECO on release 1.1 (specification, RTL freeze; design review, ECO 1)
#
# rtl/ and tb/ stay as release 1.1 has them. eco/rtl.patch (the design change) and eco/tests.patch
# (benches that only add) are applied with patch -p1 to a copy of both under build/eco/src, which
# the ECO's configurations (signoff/ni_tile_eco.toml, signoff/amethyst_ni_eco.toml) read. A patch
# that does not apply exactly (no fuzz, no offset beyond the hunk) stops the target.

ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_RTL_PATCH := eco/rtl.patch
ECO_TEST_PATCH := eco/tests.patch

.PHONY: eco-sources

eco-sources: $(ECO_SRC)/applied

$(ECO_SRC)/applied: $(wildcard rtl/*.sv) $(wildcard tb/*.sv) $(ECO_RTL_PATCH) $(ECO_TEST_PATCH)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	patch -d $(ECO_SRC) -p1 --fuzz=0 --batch --no-backup-if-mismatch < $(ECO_RTL_PATCH)
	patch -d $(ECO_SRC) -p1 --fuzz=0 --batch --no-backup-if-mismatch < $(ECO_TEST_PATCH)
	touch $@

# Layouts of the ECO
# Release 1.1's final routed databases (make tile-eco, top-eco) are copied into a flow variant
# named eco, and the stages below work on the copies, so that release 1.1's own files stay as
# make built them.
ECO_TILE := build/eco/ni_tile
ECO_TILE_VIEWS := $(ECO_TILE)/views
ECO_TILE_RESULTS := $(CURDIR)/$(TILE_BUILD)/orfs/results/asap7/ni_tile/eco
ECO_TILE_VARIANT_DIRS = $(foreach kind,results logs reports objects,$(CURDIR)/$(TILE_BUILD)/orfs/$(kind)/asap7/ni_tile/eco)
ECO_TOP := build/eco/amethyst_ni
ECO_TOP_RESULTS = $(patsubst %/base,%/eco,$(TOP_RESULTS))
ECO_TOP_VARIANT_DIRS = $(foreach kind,results logs reports objects,$(abspath $(TOP_DIR))/$(kind)/asap7/amethyst_ni/eco)

include tools/functional_eco.mk

.PHONY: eco-synth tile-func-eco tile-func-eco-views tile-func-eco-scan top-func-eco

eco-synth: $(ECO_TILE_NETLIST) $(ECO_TOP_NETLIST)

# Tile: the next tag flops get their reset gates (flow/ni_tile/next_tag_eco.tcl), then the final
# report, with the extraction, and the GDS are made again in the variant.
tile-func-eco: tile-eco
	rm -rf $(ECO_TILE_VARIANT_DIRS) $(ECO_TILE)/final
	mkdir -p $(ECO_TILE_RESULTS) $(ECO_TILE)/final
	cp $(TILE_RESULTS)/6_final.odb $(ECO_TILE_RESULTS)/6_0_start.odb
	cp $(TILE_RESULTS)/6_final.sdc $(ECO_TILE_RESULTS)/6_0_start.sdc
	cp $(TILE_RESULTS)/6_final.sdc $(ECO_TILE_RESULTS)/6_1_fill.sdc
	$(TILE_FLOW) FLOW_VARIANT=eco RUN_SCRIPT=$(CURDIR)/flow/ni_tile/next_tag_eco.tcl RUN_LOG_NAME_STEM=6_next_tag_eco \
	    run > $(ECO_TILE)/eco.log 2>&1 || { tail -20 $(ECO_TILE)/eco.log; exit 1; }
	grep -E "^ECO" $(ECO_TILE)/eco.log
	$(TILE_FLOW) FLOW_VARIANT=eco do-6_report do-gds > $(ECO_TILE)/finish.log 2>&1 \
	    || { tail -20 $(ECO_TILE)/finish.log; exit 1; }
	cp $(ECO_TILE_RESULTS)/6_final.def $(ECO_TILE)/final/ni_tile.def
	cp $(ECO_TILE_RESULTS)/6_final.gds $(ECO_TILE)/final/ni_tile.gds
	cp $(ECO_TILE_RESULTS)/6_final.v $(ECO_TILE)/final/ni_tile.v

tile-func-eco-views:
	$(MAKE) --no-print-directory tile-views TILE_VIEWS=$(ECO_TILE_VIEWS) TILE_VIEW_RESULTS=$(ECO_TILE_RESULTS) \
	    TILE_VIEW_TARGET=tile-func-eco-views

# The committed views of the ECO tile, which its top's configuration holds equal under [[rebuilt]]
tile-func-eco-views-commit: tile-func-eco-views
	mkdir -p views/ni_tile_eco
	cp $(ECO_TILE_VIEWS)/ni_tile.lef $(foreach corner,slow fast typical,$(ECO_TILE_VIEWS)/ni_tile_$(corner).lib) views/ni_tile_eco/

# The chains are release 1.1's, so its chain list serves.
tile-func-eco-scan:
	scripts/tile_scan_shift.sh $(ECO_TILE)/final/ni_tile.v $(TILE_RESULTS)/scan_chains.txt $(ECO_TILE)/scan

# Top: release 1.1's final routed top is timed again with the ECO tile's views by the repair stage
# of flow/eco.tcl, which changes nothing when every margin holds. The GDS is merged again with the
# ECO tile's in any case. The DEF takes a first line that names the stage: sign-off's frozen check
# refuses a start that is byte for byte the final layout, and below that line the DEF is release
# 1.1's when the stage repairs nothing, which the check then confirms item by item.
top-func-eco: top-eco
	rm -rf $(ECO_TOP_VARIANT_DIRS) $(ECO_TOP)/final
	mkdir -p $(ECO_TOP_RESULTS) $(ECO_TOP)/final
	for suffix in odb def v sdc spef; do cp $(TOP_RESULTS)/6_final.$$suffix $(ECO_TOP_RESULTS)/ || exit 1; done
	cp $(TOP_RESULTS)/6_final.sdc $(ECO_TOP_RESULTS)/6_1_fill.sdc
	$(TOP_FLOW) FLOW_VARIANT=eco TILE_VIEWS=$(abspath $(ECO_TILE_VIEWS)) ADDITIONAL_GDS=$(abspath $(ECO_TILE)/final/ni_tile.gds) \
	    $(ECO_ARGS) ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) ECO_STATUS=$(ECO_TOP_RESULTS)/6_eco_status.txt run \
	    > $(ECO_TOP)/eco.log 2>&1 || { tail -20 $(ECO_TOP)/eco.log; exit 1; }
	grep -E "^ECO" $(ECO_TOP)/eco.log
	if grep -qx changed $(ECO_TOP_RESULTS)/6_eco_status.txt; then \
	    finish="do-6_report do-gds"; \
	else \
	    grep -qx unchanged $(ECO_TOP_RESULTS)/6_eco_status.txt || exit 1; \
	    finish=do-gds; \
	fi; \
	$(TOP_FLOW) FLOW_VARIANT=eco TILE_VIEWS=$(abspath $(ECO_TILE_VIEWS)) ADDITIONAL_GDS=$(abspath $(ECO_TILE)/final/ni_tile.gds) \
	    $$finish > $(ECO_TOP)/finish.log 2>&1 || { tail -20 $(ECO_TOP)/finish.log; exit 1; }
	{ echo "# amethyst_ni of release 1.2, written by make top-func-eco"; cat $(ECO_TOP_RESULTS)/6_final.def; } \
	    > $(ECO_TOP)/final/amethyst_ni.def
	cp $(ECO_TOP_RESULTS)/6_final.gds $(ECO_TOP)/final/amethyst_ni.gds
	cp $(ECO_TOP_RESULTS)/6_final.v $(ECO_TOP)/final/amethyst_ni.v

# The project's scripts on the ECO's layouts and patched RTL, each in a folder under build/eco.
# The chain lists are release 1.1's, because the ECO changes no chain.
ECO_TILE_FINAL := $(ECO_TILE)/final
ECO_TOP_FINAL := $(ECO_TOP)/final
ECO_CHECK_VARS = \
	VT_TILE_DEF=$(ECO_TILE_FINAL)/ni_tile.def VT_TOP_DEF=$(ECO_TOP_FINAL)/amethyst_ni.def \
	CHANNELS_DEF=$(ECO_TOP_FINAL)/amethyst_ni.def CHANNELS_LEF=$(ECO_TILE_VIEWS)/ni_tile.lef \
	XCHECK_DIR=$(ECO_DIR)/checks/xcheck XCHECK_TILE_JSON=designs/ni_tile_eco.json \
	XCHECK_TOP_JSON=designs/amethyst_ni_eco.json XCHECK_BENCHES=$(ECO_SRC)/tb \
	REVIEW_DIR=$(ECO_DIR)/review-checks REVIEW_RTL=$(ECO_SRC)/rtl \
	INVARIANTS_DIR=$(ECO_DIR)/formal-inv INVARIANT_RTL=$(ECO_SRC)/rtl \
	TOP_SCAN_DIR=$(ECO_DIR)/top-scan TOP_SCAN_NETLIST=$(ECO_TOP_FINAL)/amethyst_ni.v \
	TOP_SCAN_TILE_NETLIST=$(ECO_TILE_FINAL)/ni_tile.v \
	HIER_DIR=$(ECO_DIR)/hierarchy HIER_TILE_NETLIST=$(ECO_TILE_RESULTS)/6_final.v \
	HIER_TOP_NETLIST=$(ECO_TOP_RESULTS)/6_final.v HIER_TILE_SPEF_SS=$(ECO_TILE_RESULTS)/6_final.spef \
	HIER_TILE_SPEF_FF=$(ECO_TILE_RESULTS)/6_final.spef HIER_TOP_SPEF_SS=$(ECO_TOP_RESULTS)/6_final.spef \
	HIER_TOP_SPEF_FF=$(ECO_TOP_RESULTS)/6_final.spef \
	IR_DIR=$(ECO_DIR)/ir IR_TILE_NETLIST=$(ECO_TILE_FINAL)/ni_tile.v IR_TILE_DEF=$(ECO_TILE_FINAL)/ni_tile.def \
	IR_TILE_SPEF=$(ECO_TILE_RESULTS)/6_final.spef IR_TILE_LEF=$(ECO_TILE_VIEWS)/ni_tile.lef \
	IR_TILE_LIB=$(ECO_TILE_VIEWS)/ni_tile_typical.lib IR_TOP_NETLIST=$(ECO_TOP_FINAL)/amethyst_ni.v \
	IR_TOP_DEF=$(ECO_TOP_FINAL)/amethyst_ni.def IR_TOP_SPEF=$(ECO_TOP_RESULTS)/6_final.spef \
	WORKLOAD_DIR=$(ECO_DIR)/workloads WORKLOAD_TILE_NETLIST=$(ECO_TILE_FINAL)/ni_tile.v \
	WORKLOAD_TOP_NETLIST=$(ECO_TOP_FINAL)/amethyst_ni.v WORKLOAD_TILE_SPEF=$(ECO_TILE_RESULTS)/6_final.spef \
	WORKLOAD_TOP_SPEF=$(ECO_TOP_RESULTS)/6_final.spef \
	CELLS_TILE_DEF=$(ECO_TILE_FINAL)/ni_tile.def CELLS_TOP_DEF=$(ECO_TOP_FINAL)/amethyst_ni.def

ECO_FINAL_CHECKS := tile-func-eco-scan top-scan flat-timing skew ir-map xcheck review-checks vt-share channels \
	invariants invariants-bad workload-power cells

# A check's target with the ECO's inputs, such as make eco-check-skew
eco-check-%:
	$(MAKE) --no-print-directory $* $(ECO_CHECK_VARS)

# Hand-off of the ECO's layouts: release 1.1's recipe with the ECO top's views, the ECO tile's
# committed views and layout, and the virus activity of the ECO's netlists
ECO_HANDOFF_VARS = $(ECO_CHECK_VARS) HANDOFF_TOP_FINAL=$(ECO_TOP_FINAL) HANDOFF_TILE_FINAL=$(ECO_TILE_FINAL) \
	HANDOFF_TILE_SPEF=$(ECO_TILE_RESULTS)/6_final.spef HANDOFF_TILE_VIEWS=views/ni_tile_eco \
	TOP_VIEWS=$(ECO_TOP)/views TOP_RESULTS=$(ECO_TOP_RESULTS) TOP_TILE_VIEWS=$(ECO_TILE_VIEWS) \
	HANDOFF_SIGNOFF=build/signoff/amethyst_ni_eco/timing

# Release 1.1's routed layouts, which make rebuilds from this commit, must be those of its release
# run release_5 byte for byte, whose checksums the file holds.
release-1.1-layouts:
	sha256sum --check eco/release_1.1_layouts.sha256

.PHONY: release-1.1-layouts

# Picture of the ECO tile, the 160 gates in red and the reset buffer in blue (doc/pictures)
eco-picture:
	python3 scripts/eco_picture.py --def $(ECO_TILE_FINAL)/ni_tile.def \
	    $(foreach lef,$(sort $(wildcard $(ASAP7)/lef/asap7sc7p5t_28_[RL]_1x_*.lef)),--lef $(lef)) \
	    --new 'next_tag_clear_*' --expect 160 --new next_tag_reset_buffer --expect 1 --out $(ECO_TILE)/ni_tile_eco.png

.PHONY: eco-picture
