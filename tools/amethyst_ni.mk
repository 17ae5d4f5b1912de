# Tools of the amethyst_ni flow: synthesis by gatesyn, place and route by laypnr in the stock flow

TOP_SYNTH = gatesyn tools/synth_amethyst_ni.tcl
TOP_FLOW_TOOLS = OPENROAD_EXE=$(shell command -v laypnr)

# Hand-off abstract, timing views and functional constraints of the block, one corner a session,
# from the routed top
TOP_VIEWS = $(TOP_DIR)/views

top-views:
	mkdir -p $(TOP_VIEWS)
	for entry in slow:SS fast:FF typical:TT; do \
	    corner=$${entry%%:*}; \
	    libs="$(ASAP7)/lib/NLDM/asap7sc7p5t_*_[RL]VT_$${entry##*:}_nldm_2[12]*.lib* $(abspath $(TOP_TILE_VIEWS))/ni_tile_$$corner.lib"; \
	    BLOCK_VIEW=1 SIGNOFF_MODE=func VIEW_CORNER=$$corner VIEW_LIBS="$$(echo $$libs)" BLOCK_ROOT=$(CURDIR) FLOW_HOME=$(FLOW_HOME) \
	    RESULTS=$(TOP_RESULTS) OUT=$(abspath $(TOP_VIEWS)) \
	    laypnr -exit -no_init -threads 4 flow/amethyst_ni/views.tcl > $(TOP_VIEWS)/$$corner.log 2>&1 \
	    || { tail -20 $(TOP_VIEWS)/$$corner.log; exit 1; }; \
	    sed -i '1c\/* amethyst_ni timing view, corner '$$corner', written by make top-views (flow/amethyst_ni/views.tcl) */' \
	        $(TOP_VIEWS)/amethyst_ni_$$corner.lib || exit 1; \
	done
	sed -i '1c\# amethyst_ni abstract, written by make top-views (flow/amethyst_ni/views.tcl)' $(TOP_VIEWS)/amethyst_ni.lef
	sed -i '1c\# amethyst_ni functional constraints, written by make top-views (flow/amethyst_ni/views.tcl)' $(TOP_VIEWS)/amethyst_ni.sdc
	ls -l $(TOP_VIEWS)

.PHONY: top-views
