# Targets of the block that sign-off does not measure

# The requirements give about 224,000 placed cells. Fillers and decaps are left out, and taps and
# every other placed instance are counted, at both levels.
CELLS_TILE_DEF ?= build/ni_tile/final/ni_tile.def
CELLS_TOP_DEF ?= build/amethyst_ni/final/amethyst_ni.def
CELLS_TILES := 8
CELLS_LIMIT := 224000

.PHONY: cells

cells:
	python3 scripts/check_cells.py --tile-def $(CELLS_TILE_DEF) --top-def $(CELLS_TOP_DEF) \
	    --tiles $(CELLS_TILES) --limit $(CELLS_LIMIT)
