# Amethyst-NI build: tile and top through synthesis, layout, equivalence and sign-off

include tools/ni_tile.mk
include flow/checks.mk
include flow/review_checks.mk
include flow/top_scan.mk
include flow/hierarchy.mk
include flow/ir.mk
include flow/eco.mk
include flow/handoff.mk
include flow/invariants.mk
include flow/workloads.mk
include flow/power.mk
include flow/targets.mk
include flow/spares.mk
include flow/mutant_proofs.mk
include flow/entry31.mk
include flow/entries.mk
include flow/grant_cases.mk
include flow/acquire_wait.mk
include flow/store_rate.mk
-include flow/rate.mk
include flow/tile_errors.mk
include flow/mutant_answers.mk
include flow/mutant_answers_r16.mk
include flow/drc_seeds.mk
include flow/ready_path.mk
include flow/pins.mk
include flow/pictures.mk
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

# Landing checks: sign-off's function checks of both levels (lock, design, bench, coverage and
# mutants, with the extra benches), the held-back entry's benches with their faulty copies, the
# store rate at the block's ports and the acquire's wait with release 1.5's copies, the
# tile through placement with its checks and equivalence, the top placed against the tile's placed
# views, the early checks of both levels, and the four-state reset, SLVT share and channel checks.
# Every step runs even after one fails, so that a landing sees all.
CI_OUT := build/signoff/ci
CI_JOBS ?= 8
CI_BENCHES := entry31-bench entry31-bench-bad entries-bench entries-bench-bad grant-cases tile-errors \
	store-rate store-rate-bad acquire-wait acquire-wait-bad \
	mutant-answers

ci:
	status=0; \
	signoff run signoff/ni_tile.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(CI_OUT)/ni_tile || status=1; \
	signoff run signoff/amethyst_ni.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(CI_OUT)/amethyst_ni || status=1; \
	$(MAKE) -k $(CI_BENCHES) || status=1; \
	$(MAKE) ci-tile || status=1; \
	$(MAKE) views || status=1; \
	$(MAKE) top-place || status=1; \
	$(MAKE) top-early || status=1; \
	$(MAKE) xcheck vt-share channels || status=1; \
	exit $$status

# Sign-off of every level from a clean checkout: the tile to GDS and its repair stage with its whole
# run, scan shift and views, then the top to GDS and its repair stage with its whole run, and the
# project's own scripts on the routed levels, three at a time. Every step runs even after one
# fails. Only a SIGNOFF PASS of both runs and passing scripts make the target pass. After a change
# that moves the figures, SIGNOFF_OPTIONS=--record writes them to runs/signoff.csv. The joined
# boundary parasitics are made first, because flat timing and skew both read them.
SIGNOFF_JOBS ?= 8
SIGNOFF_OPTIONS ?=
SIGNOFF_LOGS := build/signoff-logs
FINAL_CHECKS := top-scan flat-timing skew ir-map xcheck review-checks vt-share channels spares spares-bad \
	invariants invariants-bad mutant-proofs entry31 workload-power cells ready-path pins-compare
FINAL_JOBS ?= 3

signoff:
	mkdir -p $(SIGNOFF_LOGS)
	status=0; \
	$(MAKE) tile-eco || status=1; \
	signoff run signoff/ni_tile.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_OPTIONS) | tee $(SIGNOFF_LOGS)/ni_tile.log; \
	tail -1 $(SIGNOFF_LOGS)/ni_tile.log | grep -q "^SIGNOFF PASS" || status=1; \
	$(MAKE) -k tile-scan tile-views || status=1; \
	$(MAKE) top-eco || status=1; \
	signoff run signoff/amethyst_ni.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_OPTIONS) | tee $(SIGNOFF_LOGS)/amethyst_ni.log; \
	tail -1 $(SIGNOFF_LOGS)/amethyst_ni.log | grep -q "^SIGNOFF PASS" || status=1; \
	$(MAKE) $(HIER_DIR)/boundary_SS.spef $(HIER_DIR)/boundary_FF.spef || status=1; \
	$(MAKE) -k -j $(FINAL_JOBS) $(FINAL_CHECKS) WORKLOAD_JOBS=4 VT_TILE_DEF=build/ni_tile/final/ni_tile.def \
	    VT_TOP_DEF=build/amethyst_ni/final/amethyst_ni.def CHANNELS_DEF=build/amethyst_ni/final/amethyst_ni.def \
	    || status=1; \
	exit $$status

# Hand-off to the chip: every file that the chip lead needs (flow/handoff.mk), then the same
# files read back as the chip would read them
handoff:
	$(MAKE) handoff-files
	$(MAKE) handoff-check

.PHONY: signoff handoff
