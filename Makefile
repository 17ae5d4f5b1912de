# Amethyst-NI build: tile and top through synthesis, layout, equivalence and sign-off

include tools/ni_tile.mk
include flow/checks.mk
include flow/review_checks.mk
include flow/top_scan.mk
include flow/hierarchy.mk
include flow/ir.mk
include flow/eco.mk
include flow/eco2/rules.mk
include flow/handoff.mk
include flow/invariants.mk
include flow/workloads.mk
include flow/power.mk
include flow/targets.mk
include flow/spares.mk
include flow/mutant_proofs.mk
include flow/entry31.mk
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
	$(MAKE) tile-equivalence-rtl || status=1; \
	$(MAKE) tile-early || status=1; \
	$(MAKE) tile-check-layout || status=1; \
	exit $$status

model:
	$(MAKE) -C formal model

# Landing checks: sign-off's function checks of both ECO 2 configurations on the patched RTL and
# benches (lock, design, bench, coverage and mutants, with the extra benches), the bench of both
# level configurations on release 1.3's RTL, the tile through placement with its checks and
# equivalence, the top placed against the tile's placed views, the early checks of both levels,
# and the four-state reset, SLVT share and channel checks. Every step runs even after one fails, so
# that a landing sees all.
CI_OUT := build/signoff/ci
CI_JOBS ?= 8

ci:
	status=0; \
	$(MAKE) eco-sources || status=1; \
	signoff run signoff/ni_tile_eco2.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(CI_OUT)/ni_tile_eco2 || status=1; \
	signoff run signoff/amethyst_ni_eco2.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(CI_OUT)/amethyst_ni_eco2 || status=1; \
	signoff run signoff/ni_tile.toml --only lock,design,bench -j $(CI_JOBS) --out $(CI_OUT)/ni_tile || status=1; \
	signoff run signoff/amethyst_ni.toml --only lock,design,bench -j $(CI_JOBS) --out $(CI_OUT)/amethyst_ni || status=1; \
	$(MAKE) ci-tile || status=1; \
	$(MAKE) views || status=1; \
	$(MAKE) top-place || status=1; \
	$(MAKE) top-early || status=1; \
	$(MAKE) xcheck vt-share channels || status=1; \
	exit $$status

# Sign-off of release 1.4 from a clean checkout. Release 1.3's tile and top are rebuilt to GDS from
# rtl/ with their repair stages and held to release 1.3's layouts byte for byte, the patches in
# eco/ are applied to a copy of the RTL and benches, and ECO 2's metal-only stages run on copies of
# release 1.3's databases. Both ECO configurations are signed off, and the project's own scripts
# then run on the ECO's layouts and patched RTL, three at a time. Every step runs even after one
# fails, and only a SIGNOFF PASS of both runs and passing scripts make the target pass. After a
# change that moves the figures, SIGNOFF_OPTIONS=--record writes them to runs/signoff.csv. The
# joined boundary parasitics are made first, because flat timing and skew both read them.
SIGNOFF_JOBS ?= 8
SIGNOFF_OPTIONS ?=
SIGNOFF_LOGS := build/signoff-logs
FINAL_JOBS ?= 3

signoff:
	mkdir -p $(SIGNOFF_LOGS)
	status=0; \
	$(MAKE) tile-eco tile-views || status=1; \
	$(MAKE) top-eco || status=1; \
	$(MAKE) release-1.3-layouts || status=1; \
	$(MAKE) eco-sources || status=1; \
	$(MAKE) tile-eco2 || status=1; \
	$(MAKE) tile-eco2-views eco-synth || status=1; \
	signoff run signoff/ni_tile_eco2.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_OPTIONS) | tee $(SIGNOFF_LOGS)/ni_tile_eco2.log; \
	tail -1 $(SIGNOFF_LOGS)/ni_tile_eco2.log | grep -q "^SIGNOFF PASS" || status=1; \
	$(MAKE) top-eco2 || status=1; \
	signoff run signoff/amethyst_ni_eco2.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_OPTIONS) | tee $(SIGNOFF_LOGS)/amethyst_ni_eco2.log; \
	tail -1 $(SIGNOFF_LOGS)/amethyst_ni_eco2.log | grep -q "^SIGNOFF PASS" || status=1; \
	$(MAKE) eco2-checks || status=1; \
	exit $$status

# Hand-off of release 1.4 to the chip: every file that the chip lead needs (flow/handoff.mk) from
# the ECO's layouts, then the same files read back as the chip would read them
handoff:
	$(MAKE) handoff-files $(ECO_HANDOFF_VARS)
	$(MAKE) handoff-check $(ECO_HANDOFF_VARS)

.PHONY: signoff handoff
