# DRC of further draws. Sign-off's drc check reads a drawn sample of windows of each level; the
# draws of four more seeds, each in a folder of its own, read more of the layout. Every draw must
# pass, and scripts/drc_draws.py then lists the windows that each draw read and the markers of the
# rules that sign-off does not judge.
DRC_SEEDS ?= 2 3 4 5
DRC_SEED_JOBS ?= 4
DRC_SEED_DIR := build/drc-seeds
DRC_LEVELS := ni_tile amethyst_ni

DRC_SEED_TARGETS := $(foreach level,$(DRC_LEVELS),$(foreach seed,$(DRC_SEEDS),drc-seed-$(level)-$(seed)))

# A phony target takes no pattern rule, so the seeds' targets are a static pattern.
.PHONY: drc-seeds drc-draws $(DRC_SEED_TARGETS)

drc-seeds: $(DRC_SEED_TARGETS)

drc_seed = $(lastword $(subst -, ,$*))
drc_level = $(patsubst %-$(drc_seed),%,$*)

$(DRC_SEED_TARGETS): drc-seed-%:
	mkdir -p $(DRC_SEED_DIR)
	signoff run signoff/$(drc_level).toml --only drc --seed $(drc_seed) -j $(DRC_SEED_JOBS) \
	    --out $(DRC_SEED_DIR)/$(drc_level)_seed$(drc_seed) > $(DRC_SEED_DIR)/$(drc_level)_seed$(drc_seed).log 2>&1; \
	tail -1 $(DRC_SEED_DIR)/$(drc_level)_seed$(drc_seed).log; \
	grep -q "^PASS  drc " $(DRC_SEED_DIR)/$(drc_level)_seed$(drc_seed).log \
	    && tail -1 $(DRC_SEED_DIR)/$(drc_level)_seed$(drc_seed).log | grep -q "^SIGNOFF PARTIAL"

# The windows of the default draws (the whole runs' folders) and of the seeds' draws
drc-draws:
	python3 scripts/drc_draws.py --out $(DRC_SEED_DIR)/draws.txt \
	    $(foreach level,$(DRC_LEVELS),--level $(level) build/signoff/$(level)/drc \
	        $(foreach seed,$(DRC_SEEDS),$(DRC_SEED_DIR)/$(level)_seed$(seed)/drc))
