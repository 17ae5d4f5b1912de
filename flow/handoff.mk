# Hand-off to the chip, and the hand-off read back as the chip would read it

HANDOFF_OUT ?= build/handoff
HANDOFF_TOP_FINAL ?= build/amethyst_ni/final
HANDOFF_TILE_FINAL ?= build/ni_tile/final
HANDOFF_TILE_SPEF ?= $(TILE_RESULTS)/6_final.spef
HANDOFF_TILE_VIEWS ?= views/ni_tile
HANDOFF_ACTIVITY ?= $(VIRUS_ACTIVITY)

# The block's GDS with the tiles merged, netlist, parasitics, abstract, timing views and each mode's
# constraints per corner, the tile's abstract, views and layout, and the virus activity. The
# manifest names the commit and a checksum for every file.
handoff-files: top-views $(HANDOFF_ACTIVITY)
	rm -rf $(HANDOFF_OUT)
	mkdir -p $(HANDOFF_OUT)/amethyst_ni $(HANDOFF_OUT)/ni_tile
	cp $(HANDOFF_TOP_FINAL)/amethyst_ni.gds $(HANDOFF_TOP_FINAL)/amethyst_ni.v $(HANDOFF_OUT)/amethyst_ni/
	cp $(TOP_VIEWS)/amethyst_ni.spef $(TOP_VIEWS)/amethyst_ni.lef $(TOP_VIEWS)/amethyst_ni_*.lib \
	    $(foreach mode,$(TOP_VIEW_MODES),$(TOP_VIEWS)/amethyst_ni_$(mode)_*.sdc) $(HANDOFF_OUT)/amethyst_ni/
	cp $(HANDOFF_TILE_VIEWS)/ni_tile.lef $(HANDOFF_TILE_VIEWS)/ni_tile_*.lib $(HANDOFF_OUT)/ni_tile/
	cp $(HANDOFF_TILE_FINAL)/ni_tile.gds $(HANDOFF_TILE_FINAL)/ni_tile.v $(HANDOFF_OUT)/ni_tile/
	cp $(HANDOFF_TILE_SPEF) $(HANDOFF_OUT)/ni_tile/ni_tile.spef
	cp $(HANDOFF_ACTIVITY) $(HANDOFF_OUT)/
	{ echo "commit $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD || echo ', with changes not committed')"; \
	  cd $(HANDOFF_OUT) && find . -type f ! -name manifest.txt | sort | xargs sha256sum; } > $(HANDOFF_OUT)/manifest.txt
	cat $(HANDOFF_OUT)/manifest.txt

# The chip's view of the block: its abstract, a timing view and one mode's constraints, read by
# OpenROAD with a wrapper that wires every pin to a port of its own, one corner a session. Each
# port group's worst setup and hold slack must be no more than the tolerance above sign-off's own
# figure at the same corner and mode. The tolerance allows for the reference register, which the
# views' session and sign-off may pick differently among those at the mean arrival, and whose
# early and late arrivals then differ by up to 2 ps.
HANDOFF_CHECK_OUT ?= build/handoff-check
HANDOFF_SIGNOFF ?= build/signoff/amethyst_ni/timing
HANDOFF_TOLERANCE_PS ?= 5
HANDOFF_CHECK_MODES ?= func capture shift

handoff-check:
	mkdir -p $(HANDOFF_CHECK_OUT)
	status=0; \
	for mode in $(HANDOFF_CHECK_MODES); do \
	    for entry in slow:SS fast:FF; do \
	        corner=$${entry%%:*}; library=$${entry##*:}; log=$(HANDOFF_CHECK_OUT)/$${mode}_$$corner.log; \
	        HANDOFF=$(HANDOFF_OUT) SIGNOFF_MODE=$$mode VIEW_CORNER=$$corner LIB_CORNER=$$library \
	        SIGNOFF_TIMING=$(HANDOFF_SIGNOFF)/$$mode/$$library TOLERANCE_PS=$(HANDOFF_TOLERANCE_PS) \
	        FLOW_HOME=$(FLOW_HOME) OUT=$(abspath $(HANDOFF_CHECK_OUT)) \
	        openroad -exit -no_init -no_splash -threads 2 scripts/handoff_check.tcl > $$log 2>&1 || status=1; \
	        echo "$$mode $$corner"; \
	        sed -n '/^group/,$$p' $$log; \
	        grep -q "^handoff check: PASS" $$log || { grep -E "Error|ERROR" $$log; status=1; }; \
	    done; \
	done; \
	exit $$status

.PHONY: handoff-files handoff-check
