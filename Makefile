# Amethyst-NI build: tile and top through synthesis, layout, equivalence and sign-off

include tools/ni_tile.mk
-include flow/amethyst_ni/rules.mk

.PHONY: synth floorplan place equivalence views ci ci-tile tile-early tile-check-layout model

synth: $(TILE_NETLIST)
floorplan: tile-floorplan
place: tile-place
equivalence: tile-equivalence
views: tile-views

# placed tile against its constraints and the floorplan and scan targets
tile-early:
	signoff run signoff/ni_tile.toml --early $(TILE_PLACED)

tile-check-layout:
	FLOW_HOME=$(FLOW_HOME) DEF=$(TILE_PLACED) CONFIG=flow/ni_tile/config.mk openroad -exit -no_init scripts/check_layout.tcl

# Every check runs even after one fails, so that a landing sees all of them.
ci-tile:
	$(MAKE) tile-place
	status=0; \
	$(MAKE) tile-equivalence || status=1; \
	$(MAKE) tile-early || status=1; \
	$(MAKE) tile-check-layout || status=1; \
	exit $$status

model:
	$(MAKE) -C formal model
