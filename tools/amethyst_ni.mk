# Tools of the amethyst_ni flow: synthesis by gatesyn, place and route by laypnr in the stock flow

TOP_SYNTH = gatesyn tools/synth_amethyst_ni.tcl
TOP_FLOW_TOOLS = OPENROAD_EXE=$(shell command -v laypnr)

# Hand-off abstract and timing views of the block, functional and shift, and each mode's
# constraints with plain delays, one session a mode and corner. The routed top is extracted again
# by OpenROAD with the platform's rules, because the router's own parasitics make the views up to
# 7 ps more optimistic than sign-off at the slow corner.
TOP_VIEWS = $(TOP_DIR)/views
TOP_VIEW_MODES = func capture shift
TOP_VIEW_MODEL_MODES = func shift
TOP_VIEW_THREADS ?= 4
TOP_VIEW_SPEF = $(abspath $(TOP_VIEWS))/amethyst_ni.spef

top-views:
	mkdir -p $(TOP_VIEWS)
	FLOW_HOME=$(FLOW_HOME) TILE_LEF=$(TOP_TILE_VIEWS)/ni_tile.lef DEF=$(TOP_RESULTS)/6_final.def OUT=$(TOP_VIEW_SPEF) \
	    openroad -exit -no_init -no_splash -threads 1 scripts/handoff_spef.tcl > $(TOP_VIEWS)/spef.log 2>&1 \
	    || { tail -20 $(TOP_VIEWS)/spef.log; exit 1; }
	for entry in slow:SS fast:FF typical:TT; do \
	    corner=$${entry%%:*}; \
	    libs="$(ASAP7)/lib/NLDM/asap7sc7p5t_*_[RL]VT_$${entry##*:}_nldm_2[12]*.lib* $(abspath $(TOP_TILE_VIEWS))/ni_tile_$$corner.lib"; \
	    for mode in $(TOP_VIEW_MODEL_MODES); do \
	        name=amethyst_ni_$$corner; [ $$mode = func ] || name=amethyst_ni_$${mode}_$$corner; \
	        BLOCK_VIEW=1 VIEW_PART=model SIGNOFF_MODE=$$mode VIEW_CORNER=$$corner VIEW_LIBS="$$(echo $$libs)" BLOCK_ROOT=$(CURDIR) \
	        FLOW_HOME=$(FLOW_HOME) RESULTS=$(TOP_RESULTS) SPEF=$(TOP_VIEW_SPEF) OUT=$(abspath $(TOP_VIEWS)) \
	        laypnr -exit -no_init -threads $(TOP_VIEW_THREADS) flow/amethyst_ni/views.tcl > $(TOP_VIEWS)/$$name.log 2>&1 \
	        || { tail -20 $(TOP_VIEWS)/$$name.log; exit 1; }; \
	        sed -i '1c\/* amethyst_ni timing view, '$$mode' mode, corner '$$corner', written by make top-views (flow/amethyst_ni/views.tcl) */' \
	            $(TOP_VIEWS)/$$name.lib || exit 1; \
	    done; \
	    for mode in $(TOP_VIEW_MODES); do \
	        VIEW_PART=constraints SIGNOFF_MODE=$$mode VIEW_CORNER=$$corner VIEW_LIBS="$$(echo $$libs)" BLOCK_ROOT=$(CURDIR) \
	        FLOW_HOME=$(FLOW_HOME) RESULTS=$(TOP_RESULTS) SPEF=$(TOP_VIEW_SPEF) OUT=$(abspath $(TOP_VIEWS)) \
	        laypnr -exit -no_init -threads $(TOP_VIEW_THREADS) flow/amethyst_ni/views.tcl > $(TOP_VIEWS)/$${mode}_$$corner.log 2>&1 \
	        || { tail -20 $(TOP_VIEWS)/$${mode}_$$corner.log; exit 1; }; \
	        sed -i '1c\# amethyst_ni '$$mode' constraints, corner '$$corner', written by make top-views (flow/amethyst_ni/views.tcl)' \
	            $(TOP_VIEWS)/amethyst_ni_$${mode}_$$corner.sdc || exit 1; \
	    done; \
	done
	sed -i '1c\# amethyst_ni abstract, written by make top-views (flow/amethyst_ni/views.tcl)' $(TOP_VIEWS)/amethyst_ni.lef
	ls -l $(TOP_VIEWS)

.PHONY: top-views
