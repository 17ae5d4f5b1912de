# Release 1.4: ECO 2 in metal only on release 1.3's routed layouts
#
# rtl/, tb/ and tests/ stay as release 1.3 has them. eco/rtl.patch (the design change) and
# eco/tests.patch (the expectations that ECO 2 changes) are applied with patch -p1 to copies under
# build/eco/src, which the ECO configurations read. A patch that does not apply exactly stops the
# target.

ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_RTL_PATCH := eco/rtl.patch
ECO_TEST_PATCH := eco/tests.patch
ECO_SOURCE_DIRS := rtl tb tests model formal

.PHONY: eco-sources release-1.3-layouts

eco-sources: $(ECO_SRC)/applied

$(ECO_SRC)/applied: $(shell find $(ECO_SOURCE_DIRS) -type f) $(ECO_RTL_PATCH) $(ECO_TEST_PATCH)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_SOURCE_DIRS) $(ECO_SRC)/
	patch -d $(ECO_SRC) -p1 --fuzz=0 --batch --no-backup-if-mismatch < $(ECO_RTL_PATCH)
	patch -d $(ECO_SRC) -p1 --fuzz=0 --batch --no-backup-if-mismatch < $(ECO_TEST_PATCH)
	touch $@

# Release 1.3's routed layouts, which make rebuilds from rtl/ and this commit's flow, must be
# those of its release run release_7 byte for byte. The GDS files carry the time they were
# written, so the DEF and netlist stand for them.
release-1.3-layouts:
	sha256sum --check eco/release_1.3_layouts.sha256

# Layouts of the ECO
# Release 1.3's final routed databases are copied into a flow variant named eco2, and the stages
# below work on the copies, so that release 1.3's own files stay as make built them. Only signal
# layers up to M4 carry the new wires, so that M5 and above keep release 1.3's masks.
ECO2_LAYERS ?= M2-M4
ECO2_ARGS = ECO2_EDIT=$(abspath flow/eco2/edit.tcl) ECO2_LAYERS=$(ECO2_LAYERS)

ECO_TILE := $(ECO_DIR)/ni_tile
ECO_TILE_VIEWS := $(ECO_TILE)/views
ECO_TILE_FINAL := $(ECO_TILE)/final
ECO_TILE_RESULTS := $(CURDIR)/$(TILE_BUILD)/orfs/results/asap7/ni_tile/eco2
ECO_TILE_VARIANT_DIRS = $(foreach kind,results logs reports objects,$(CURDIR)/$(TILE_BUILD)/orfs/$(kind)/asap7/ni_tile/eco2)

ECO_TOP := $(ECO_DIR)/amethyst_ni
ECO_TOP_FINAL := $(ECO_TOP)/final
ECO_TOP_RESULTS = $(patsubst %/base,%/eco2,$(TOP_RESULTS))
ECO_TOP_VARIANT_DIRS = $(foreach kind,results logs reports objects,$(abspath $(TOP_DIR))/$(kind)/asap7/amethyst_ni/eco2)

.PHONY: tile-eco2 tile-eco2-views tile-eco2-scan top-eco2 eco2-layouts

# Tile: the edit and the route of the touched nets (flow/eco2/ni_tile.tcl), then the final
# report, with the extraction, and the GDS in the variant
tile-eco2: tile-eco
	$(MAKE) --no-print-directory release-1.3-layouts
	rm -rf $(ECO_TILE_VARIANT_DIRS) $(ECO_TILE_FINAL)
	mkdir -p $(ECO_TILE_RESULTS) $(ECO_TILE_FINAL)
	cp $(TILE_RESULTS)/6_final.odb $(ECO_TILE_RESULTS)/6_0_start.odb
	cp $(TILE_RESULTS)/6_final.sdc $(ECO_TILE_RESULTS)/6_0_start.sdc
	cp $(TILE_RESULTS)/6_final.sdc $(ECO_TILE_RESULTS)/6_1_fill.sdc
	$(TILE_FLOW) FLOW_VARIANT=eco2 $(ECO2_ARGS) RUN_SCRIPT=$(CURDIR)/flow/eco2/ni_tile.tcl RUN_LOG_NAME_STEM=6_eco2 \
	    run > $(ECO_TILE)/eco2.log 2>&1 || { tail -20 $(ECO_TILE)/eco2.log; exit 1; }
	grep -E "^ECO 2" $(ECO_TILE)/eco2.log
	$(TILE_FLOW) FLOW_VARIANT=eco2 do-6_report do-gds > $(ECO_TILE)/finish.log 2>&1 \
	    || { tail -20 $(ECO_TILE)/finish.log; exit 1; }
	cp $(ECO_TILE_RESULTS)/6_0_start.sdc $(ECO_TILE_RESULTS)/6_final.sdc
	cp $(ECO_TILE_RESULTS)/6_final.def $(ECO_TILE_FINAL)/ni_tile.def
	cp $(ECO_TILE_RESULTS)/6_final.gds $(ECO_TILE_FINAL)/ni_tile.gds
	cp $(ECO_TILE_RESULTS)/6_final.v $(ECO_TILE_FINAL)/ni_tile.v

tile-eco2-views:
	$(MAKE) --no-print-directory tile-views TILE_VIEWS=$(ECO_TILE_VIEWS) TILE_VIEW_RESULTS=$(ECO_TILE_RESULTS) \
	    TILE_VIEW_TARGET=tile-eco2-views

# The chains are release 1.3's, so its chain list serves.
tile-eco2-scan:
	scripts/tile_scan_shift.sh $(ECO_TILE_FINAL)/ni_tile.v $(TILE_RESULTS)/scan_chains.txt $(ECO_TILE)/scan

# Top: the edit in the synchronization handler (flow/eco2/amethyst_ni.tcl) on release 1.3's
# final top, timed with the ECO tile's views, and the GDS merged with the ECO tile's
top-eco2: top-eco
	$(MAKE) --no-print-directory release-1.3-layouts
	rm -rf $(ECO_TOP_VARIANT_DIRS) $(ECO_TOP_FINAL)
	mkdir -p $(ECO_TOP_RESULTS) $(ECO_TOP_FINAL)
	cp $(TOP_RESULTS)/6_final.odb $(ECO_TOP_RESULTS)/6_0_start.odb
	cp $(TOP_RESULTS)/6_final.sdc $(ECO_TOP_RESULTS)/6_0_start.sdc
	cp $(TOP_RESULTS)/6_final.sdc $(ECO_TOP_RESULTS)/6_1_fill.sdc
	$(TOP_FLOW) FLOW_VARIANT=eco2 TILE_VIEWS=$(abspath $(ECO_TILE_VIEWS)) ADDITIONAL_GDS=$(abspath $(ECO_TILE_FINAL)/ni_tile.gds) \
	    $(ECO2_ARGS) RUN_SCRIPT=$(abspath flow/eco2/amethyst_ni.tcl) RUN_LOG_NAME_STEM=6_eco2 \
	    run > $(ECO_TOP)/eco2.log 2>&1 || { tail -20 $(ECO_TOP)/eco2.log; exit 1; }
	grep -E "^ECO 2" $(ECO_TOP)/eco2.log
	$(TOP_FLOW) FLOW_VARIANT=eco2 TILE_VIEWS=$(abspath $(ECO_TILE_VIEWS)) ADDITIONAL_GDS=$(abspath $(ECO_TILE_FINAL)/ni_tile.gds) \
	    do-6_report do-gds > $(ECO_TOP)/finish.log 2>&1 || { tail -20 $(ECO_TOP)/finish.log; exit 1; }
	cp $(ECO_TOP_RESULTS)/6_0_start.sdc $(ECO_TOP_RESULTS)/6_final.sdc
	cp $(ECO_TOP_RESULTS)/6_final.def $(ECO_TOP_FINAL)/amethyst_ni.def
	cp $(ECO_TOP_RESULTS)/6_final.gds $(ECO_TOP_FINAL)/amethyst_ni.gds
	cp $(ECO_TOP_RESULTS)/6_final.v $(ECO_TOP_FINAL)/amethyst_ni.v

eco2-layouts:
	$(MAKE) --no-print-directory tile-eco2
	$(MAKE) --no-print-directory tile-eco2-views
	$(MAKE) --no-print-directory top-eco2

include tools/eco2.mk

.PHONY: eco-synth

eco-synth: $(ECO_TILE_NETLIST) $(ECO_TOP_NETLIST)

# New nets of each level: length and the worst paths through them (flow/eco2/nets.tcl)
.PHONY: eco2-nets

eco2-nets:
	$(TILE_FLOW) FLOW_VARIANT=eco2 RUN_SCRIPT=$(CURDIR)/flow/eco2/nets.tcl RUN_LOG_NAME_STEM=6_eco2_nets run \
	    > $(ECO_TILE)/nets.log 2>&1 || { tail -20 $(ECO_TILE)/nets.log; exit 1; }
	$(TOP_FLOW) FLOW_VARIANT=eco2 TILE_VIEWS=$(abspath $(ECO_TILE_VIEWS)) RUN_SCRIPT=$(abspath flow/eco2/nets.tcl) \
	    RUN_LOG_NAME_STEM=6_eco2_nets run > $(ECO_TOP)/nets.log 2>&1 || { tail -20 $(ECO_TOP)/nets.log; exit 1; }
	grep -h "^ECO 2 net:\|^ECO 2 slack:" $(ECO_TILE)/nets.log $(ECO_TOP)/nets.log

# Masks that the ECO changes, each level against release 1.3's GDS, every layer flattened. The
# top is compared without the tile's cell, which the tile's own comparison covers. A layer outside
# the plan's fails the target: M1 to M4 and V1 to V3 at both levels, and in the tile one V4 cut,
# the via that joins head_load's M5 wire (specification, ECO 2, Masks).
MASK_LAYERS := M1,M2,M3,M4,V1,V2,V3
MASK_LAYERS_TILE := $(MASK_LAYERS),V4
MASK_LYP := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp

.PHONY: mask-diff

mask-diff:
	mkdir -p $(ECO_DIR)/masks
	status=0; \
	python3 scripts/mask_diff.py --before $(TILE_FINAL)/ni_tile.gds --after $(ECO_TILE_FINAL)/ni_tile.gds \
	    --top ni_tile --lyp $(MASK_LYP) --allow $(MASK_LAYERS_TILE) --at-most V4=1 \
	    --changes $(ECO_DIR)/masks/ni_tile_changes.gds --out $(ECO_DIR)/masks/ni_tile.txt || status=1; \
	python3 scripts/mask_diff.py --before $(TOP_DIR)/final/amethyst_ni.gds --after $(ECO_TOP_FINAL)/amethyst_ni.gds \
	    --top amethyst_ni --blank ni_tile --lyp $(MASK_LYP) --allow $(MASK_LAYERS) \
	    --changes $(ECO_DIR)/masks/amethyst_ni_changes.gds --out $(ECO_DIR)/masks/amethyst_ni.txt \
	    || status=1; \
	exit $$status

# The project's scripts on the ECO's layouts and patched RTL and benches, each in a folder under
# build/eco. The chain lists are release 1.3's, because the ECO changes no chain.
ECO_CHECK_VARS = \
	VT_TILE_DEF=$(ECO_TILE_FINAL)/ni_tile.def VT_TOP_DEF=$(ECO_TOP_FINAL)/amethyst_ni.def \
	CHANNELS_DEF=$(ECO_TOP_FINAL)/amethyst_ni.def CHANNELS_LEF=$(ECO_TILE_VIEWS)/ni_tile.lef \
	XCHECK_DIR=$(ECO_DIR)/checks/xcheck XCHECK_TILE_JSON=designs/ni_tile_eco2.json \
	XCHECK_TOP_JSON=designs/amethyst_ni_eco2.json XCHECK_BENCHES=$(ECO_SRC)/tb \
	XCHECK_NETLIST=$(ECO_TILE_NETLIST) \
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
	IR_TILE_JSON=designs/ni_tile_eco2.json IR_TOP_JSON=designs/amethyst_ni_eco2.json \
	WORKLOAD_DIR=$(ECO_DIR)/workloads WORKLOAD_TILE_NETLIST=$(ECO_TILE_FINAL)/ni_tile.v \
	WORKLOAD_TOP_NETLIST=$(ECO_TOP_FINAL)/amethyst_ni.v WORKLOAD_TILE_SPEF=$(ECO_TILE_RESULTS)/6_final.spef \
	WORKLOAD_TOP_SPEF=$(ECO_TOP_RESULTS)/6_final.spef WORKLOAD_JSON=designs/amethyst_ni_eco2.json \
	SPARES_DIR=$(ECO_DIR)/spares SPARES_TILE_DEF=$(ECO_TILE_FINAL)/ni_tile.def \
	SPARES_TOP_DEF=$(ECO_TOP_FINAL)/amethyst_ni.def \
	CELLS_TILE_DEF=$(ECO_TILE_FINAL)/ni_tile.def CELLS_TOP_DEF=$(ECO_TOP_FINAL)/amethyst_ni.def

ECO_FINAL_CHECKS := tile-eco2-scan top-scan flat-timing skew ir-map xcheck review-checks vt-share channels \
	spares spares-bad invariants invariants-bad mutant-proofs workload-power cells mask-diff

# A check's target with the ECO's inputs, such as make eco-check-skew
eco-check-%:
	$(MAKE) --no-print-directory $* $(ECO_CHECK_VARS)

# Hand-off of the ECO's layouts: the tile's committed ECO views and layout, the ECO top's views,
# and the virus activity of the ECO's netlists
ECO_HANDOFF_VARS = $(ECO_CHECK_VARS) HANDOFF_TOP_FINAL=$(ECO_TOP_FINAL) HANDOFF_TILE_FINAL=$(ECO_TILE_FINAL) \
	HANDOFF_TILE_SPEF=$(ECO_TILE_RESULTS)/6_final.spef HANDOFF_TILE_VIEWS=views/ni_tile_eco2 \
	TOP_VIEWS=$(ECO_TOP)/views TOP_RESULTS=$(ECO_TOP_RESULTS) TOP_TILE_VIEWS=$(ECO_TILE_VIEWS) \
	HANDOFF_SIGNOFF=build/signoff/amethyst_ni_eco2/timing

# The committed views of the ECO tile, which the ECO top's configuration holds equal under
# [[rebuilt]]
tile-eco2-views-commit: tile-eco2-views
	mkdir -p views/ni_tile_eco2
	cp $(ECO_TILE_VIEWS)/ni_tile.lef $(foreach corner,slow fast typical,$(ECO_TILE_VIEWS)/ni_tile_$(corner).lib) views/ni_tile_eco2/

.PHONY: tile-eco2-views-commit

# DRC of the changed shapes. Sign-off's drc check reads a drawn sample of windows, so the draws of
# further seeds, each in a folder of its own, join the default draw of the ECO configurations'
# sign-off runs until every shape that the ECO changed lies in a window that was read. The seeds
# are those that cover the changed windows (record "ECO 2 in metal only").
ECO2_DRC_SEEDS_ni_tile := 22
ECO2_DRC_SEEDS_amethyst_ni := 31
ECO2_DRC_JOBS ?= 8
ECO2_DRC_DIR := $(ECO_DIR)/drc-seeds

.PHONY: eco2-drc-seeds eco2-drc-windows

eco2-drc-seeds:
	mkdir -p $(ECO2_DRC_DIR)
	status=0; \
	for level in ni_tile amethyst_ni; do \
	    for seed in $(ECO2_DRC_SEEDS_ni_tile:%=ni_tile:%) $(ECO2_DRC_SEEDS_amethyst_ni:%=amethyst_ni:%); do \
	        test "$${seed%%:*}" = "$$level" || continue; \
	        out=$(ECO2_DRC_DIR)/$${level}_seed$${seed##*:}; \
	        signoff run signoff/$${level}_eco2.toml --only drc --seed $${seed##*:} -j $(ECO2_DRC_JOBS) --out $$out \
	            > $$out.log 2>&1 || status=1; \
	        tail -1 $$out.log; \
	    done; \
	done; \
	exit $$status

eco2-drc-windows:
	status=0; \
	python3 scripts/drc_windows.py --changes $(ECO_DIR)/masks/ni_tile_changes.gds \
	    --drc build/signoff/ni_tile_eco2/drc $(foreach seed,$(ECO2_DRC_SEEDS_ni_tile),$(ECO2_DRC_DIR)/ni_tile_seed$(seed)/drc) \
	    --out $(ECO2_DRC_DIR)/ni_tile_windows.txt || status=1; \
	python3 scripts/drc_windows.py --changes $(ECO_DIR)/masks/amethyst_ni_changes.gds \
	    --drc build/signoff/amethyst_ni_eco2/drc $(foreach seed,$(ECO2_DRC_SEEDS_amethyst_ni),$(ECO2_DRC_DIR)/amethyst_ni_seed$(seed)/drc) \
	    --out $(ECO2_DRC_DIR)/amethyst_ni_windows.txt || status=1; \
	exit $$status

# The project's scripts on the ECO's layouts, three at a time, after the joined boundary
# parasitics that flat timing and skew both read
.PHONY: eco2-checks

eco2-checks:
	status=0; \
	$(MAKE) $(ECO_DIR)/hierarchy/boundary_SS.spef $(ECO_DIR)/hierarchy/boundary_FF.spef $(ECO_CHECK_VARS) || status=1; \
	$(MAKE) -k -j $(FINAL_JOBS) $(ECO_FINAL_CHECKS) WORKLOAD_JOBS=4 $(ECO_CHECK_VARS) || status=1; \
	exit $$status

# Pictures of both levels after the edit: used spare cells red, the other spares orange, changed
# wires and vias blue (the shapes that make mask-diff finds), the top around the handler
ECO2_PICTURE_LEFS = $(foreach lef,$(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_[RL]_1x_*.lef)),--lef $(lef)) \
	--lef $(ECO_TILE_VIEWS)/ni_tile.lef

.PHONY: eco2-pictures

eco2-pictures:
	python3 scripts/eco_picture.py --def $(ECO_TILE_FINAL)/ni_tile.def $(ECO2_PICTURE_LEFS) \
	    --changes $(ECO_DIR)/masks/ni_tile_changes.gds --um-per-pixel 0.08 --out $(ECO_DIR)/ni_tile_eco2.png
	python3 scripts/eco_picture.py --def $(ECO_TOP_FINAL)/amethyst_ni.def $(ECO2_PICTURE_LEFS) \
	    --changes $(ECO_DIR)/masks/amethyst_ni_changes.gds --window 15 60 55 95 --um-per-pixel 0.04 \
	    --out $(ECO_DIR)/amethyst_ni_eco2.png
