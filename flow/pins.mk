# Pins, pin order, outline and the tile's LEF against release 1.4's. scripts/def_pins.py folds
# each final DEF to its units, die area and PINS section, and the checksums must equal those in
# flow/pins_release_1.4.sha256.
PINS_DIR := build/pins
PINS_REFERENCE := flow/pins_release_1.4.sha256
PINS_TILE_DEF ?= build/ni_tile/final/ni_tile.def
PINS_TOP_DEF ?= build/amethyst_ni/final/amethyst_ni.def
PINS_TILE_LEF ?= views/ni_tile/ni_tile.lef

.PHONY: pins-compare pins-reference

pins-compare:
	mkdir -p $(PINS_DIR)
	python3 scripts/def_pins.py $(PINS_TILE_DEF) > $(PINS_DIR)/ni_tile.pins
	python3 scripts/def_pins.py $(PINS_TOP_DEF) > $(PINS_DIR)/amethyst_ni.pins
	cp $(PINS_TILE_LEF) $(PINS_DIR)/ni_tile.lef
	grep -v '^#' $(PINS_REFERENCE) > $(PINS_DIR)/reference.sha256
	cd $(PINS_DIR) && sha256sum --check reference.sha256

# Written once, on release 1.4's clone, with PINS_TILE_DEF and PINS_TOP_DEF set to its ECO DEFs
pins-reference:
	mkdir -p $(PINS_DIR)
	python3 scripts/def_pins.py $(PINS_TILE_DEF) > $(PINS_DIR)/ni_tile.pins
	python3 scripts/def_pins.py $(PINS_TOP_DEF) > $(PINS_DIR)/amethyst_ni.pins
	cp $(PINS_TILE_LEF) $(PINS_DIR)/ni_tile.lef
	cd $(PINS_DIR) && sha256sum ni_tile.pins amethyst_ni.pins ni_tile.lef
