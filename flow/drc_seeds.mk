# DRC of further draws. Sign-off's drc check reads a drawn sample of windows of each level; the
# draws of four more seeds, each in a folder of its own, read more of the layout. Every draw must
# pass, and scripts/drc_draws.py then lists the windows that each draw read and the markers of the
# rules that sign-off does not judge.
DRC_SEEDS ?= 2 3 4 5
DRC_SEED_JOBS ?= 4
DRC_SEED_DIR := build/drc-seeds
DRC_LEVELS := ni_tile amethyst_ni

.PHONY: drc-seeds drc-draws $(foreach level,$(DRC_LEVELS),$(foreach seed,$(DRC_SEEDS),drc-seed-$(level)-$(seed)))

drc-seeds: $(foreach level,$(DRC_LEVELS),$(foreach seed,$(DRC_SEEDS),drc-seed-$(level)-$(seed)))

drc-seed-%:
	mkdir -p $(DRC_SEED_DIR)
	level=$$(echo $* | sed 's/-[0-9]*$$//'); seed=$${*##*-}; out=$(DRC_SEED_DIR)/$${level}_seed$${seed}; \
	signoff run signoff/$$level.toml --only drc --seed $$seed -j $(DRC_SEED_JOBS) --out $$out > $$out.log 2>&1; \
	tail -1 $$out.log; tail -1 $$out.log | grep -q "^SIGNOFF PARTIAL" && ! grep -q "^fail" $$out.log

# The windows of the default draws (the whole runs' folders) and of the seeds' draws
drc-draws:
	python3 scripts/drc_draws.py --out $(DRC_SEED_DIR)/draws.txt \
	    $(foreach level,$(DRC_LEVELS),--level $(level) build/signoff/$(level)/drc \
	        $(foreach seed,$(DRC_SEEDS),$(DRC_SEED_DIR)/$(level)_seed$(seed)/drc))
