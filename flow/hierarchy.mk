# Flat timing and clock skew across the tile copies and the top

FLOW_HOME ?= /opt/orfs/flow
HIER_DIR := build/hierarchy

# Each flat session holds about 5 GB, so two run side by side, with two threads each.
HIER_JOBS ?= 2
HIER_THREADS ?= 2

# routed netlists and parasitics, from the layout flow or, with HIER_SOURCE=signoff, from the
# sign-off extraction that hierarchy-parasitics writes (one SPEF per corner)
HIER_SOURCE ?= flow
ifeq ($(HIER_SOURCE),signoff)
HIER_TILE_NETLIST ?= $(HIER_DIR)/signoff_tile/layout/final.v
HIER_TOP_NETLIST ?= $(HIER_DIR)/signoff_top/layout/final.v
HIER_TILE_SPEF_SS ?= $(HIER_DIR)/signoff_tile/parasitics/SS.spef
HIER_TILE_SPEF_FF ?= $(HIER_DIR)/signoff_tile/parasitics/FF.spef
HIER_TOP_SPEF_SS ?= $(HIER_DIR)/signoff_top/parasitics/SS.spef
HIER_TOP_SPEF_FF ?= $(HIER_DIR)/signoff_top/parasitics/FF.spef
else
HIER_TILE_NETLIST ?= build/ni_tile/orfs/results/asap7/ni_tile/base/6_final.v
HIER_TOP_NETLIST ?= build/amethyst_ni/results/asap7/amethyst_ni/base/6_final.v
HIER_TILE_SPEF_SS ?= build/ni_tile/orfs/results/asap7/ni_tile/base/6_final.spef
HIER_TILE_SPEF_FF ?= $(HIER_TILE_SPEF_SS)
HIER_TOP_SPEF_SS ?= build/amethyst_ni/results/asap7/amethyst_ni/base/6_final.spef
HIER_TOP_SPEF_FF ?= $(HIER_TOP_SPEF_SS)
endif
HIER_SDC ?= constraints/amethyst_ni.sdc
HIER_TILE_SDC ?= constraints/ni_tile.sdc

# limits: no negative slack, and the specification's skew
HIER_SLACK_FLOOR_PS ?= 0
HIER_TILE_SKEW_LIMIT_PS ?= 80
HIER_FLAT_SKEW_LIMIT_PS ?= 100

HIER_MODES := func capture shift
HIER_CORNERS := SS FF
HIER_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
HIER_TIME = /usr/bin/time -a -f "elapsed %e s, peak %M kB"

# $(call hier_env,CORNER)
hier_env = FLOW_HOME=$(FLOW_HOME) HIER_CORNER=$(1) \
	HIER_TILE_NETLIST=$(HIER_TILE_NETLIST) HIER_TOP_NETLIST=$(HIER_TOP_NETLIST) \
	HIER_TILE_SPEF=$(HIER_TILE_SPEF_$(1)) HIER_TOP_SPEF=$(HIER_TOP_SPEF_$(1)) \
	HIER_BOUNDARY_SPEF=$(HIER_DIR)/boundary_$(1).spef HIER_SDC=$(HIER_SDC) HIER_TILE_SDC=$(HIER_TILE_SDC)

.PHONY: flat-timing skew hierarchy-parasitics hierarchy-bad-inputs

# six runs, every one even after another fails
flat-timing:
	$(HIER_MAKE) -k -j $(HIER_JOBS) $(foreach corner,$(HIER_CORNERS),$(foreach mode,$(HIER_MODES),flat-timing-$(mode)-$(corner)))

skew:
	$(HIER_MAKE) -k -j $(HIER_JOBS) $(foreach corner,$(HIER_CORNERS),skew-tile-$(corner) skew-flat-$(corner))

# Nets that cross a tile edge, with both halves joined, once for each corner's parasitics
define hier_boundary
$(HIER_DIR)/boundary_$(1).spef: $(HIER_TOP_SPEF_$(1)) $(HIER_TILE_SPEF_$(1)) scripts/flat_timing.tcl
	mkdir -p $(HIER_DIR)
	$(call hier_env,$(1)) HIER_STEP=boundary HIER_BOUNDARY_SPEF=$$@.partial tclsh scripts/flat_timing.tcl
	mv $$@.partial $$@
endef
$(foreach corner,$(HIER_CORNERS),$(eval $(call hier_boundary,$(corner))))

# $(call hier_timing,MODE,CORNER)
define hier_timing
.PHONY: flat-timing-$(1)-$(2)
flat-timing-$(1)-$(2): $(HIER_DIR)/boundary_$(2).spef
	mkdir -p $(HIER_DIR)/timing_$(1)_$(2)
	$(call hier_env,$(2)) SIGNOFF_MODE=$(1) HIER_WORK=$(HIER_DIR)/timing_$(1)_$(2) \
	    HIER_SLACK_FLOOR_PS=$(HIER_SLACK_FLOOR_PS) $(HIER_TIME) -o $(HIER_DIR)/flat_timing_$(1)_$(2).log \
	    sta -no_init -no_splash -threads $(HIER_THREADS) -exit scripts/flat_timing.tcl \
	    > $(HIER_DIR)/flat_timing_$(1)_$(2).log 2>&1; \
	status=$$$$?; \
	grep -E '^flat_timing( mode=|: FAIL)|^elapsed' $(HIER_DIR)/flat_timing_$(1)_$(2).log; \
	exit $$$$status
endef
$(foreach corner,$(HIER_CORNERS),$(foreach mode,$(HIER_MODES),$(eval $(call hier_timing,$(mode),$(corner)))))

# $(call hier_skew,LEVEL,CORNER,LIMIT)
define hier_skew
.PHONY: skew-$(1)-$(2)
skew-$(1)-$(2): $(if $(filter flat,$(1)),$(HIER_DIR)/boundary_$(2).spef)
	mkdir -p $(HIER_DIR)/skew_$(1)_$(2)
	$(call hier_env,$(2)) HIER_LEVEL=$(1) HIER_WORK=$(HIER_DIR)/skew_$(1)_$(2) HIER_SKEW_LIMIT_PS=$(3) \
	    $(HIER_TIME) -o $(HIER_DIR)/clock_skew_$(1)_$(2).log \
	    sta -no_init -no_splash -threads $(HIER_THREADS) -exit scripts/clock_skew.tcl \
	    > $(HIER_DIR)/clock_skew_$(1)_$(2).log 2>&1; \
	status=$$$$?; \
	grep -E '^clock_skew( level=|: FAIL)|^  [a-z_]+ +(earliest|latest)|^elapsed' $(HIER_DIR)/clock_skew_$(1)_$(2).log; \
	exit $$$$status
endef
$(foreach corner,$(HIER_CORNERS),$(eval $(call hier_skew,tile,$(corner),$(HIER_TILE_SKEW_LIMIT_PS))))
$(foreach corner,$(HIER_CORNERS),$(eval $(call hier_skew,flat,$(corner),$(HIER_FLAT_SKEW_LIMIT_PS))))

# sign-off's own extraction of both levels, for HIER_SOURCE=signoff
hierarchy-parasitics:
	signoff run signoff/ni_tile.toml --only parasitics --out $(HIER_DIR)/signoff_tile -j 4
	signoff run signoff/amethyst_ni.toml --only parasitics --out $(HIER_DIR)/signoff_top -j 4

# Each check once on a bad input, which it must refuse for the stated reason: a missing tile
# SPEF, all but one joined boundary net left out, a skew limit and a slack floor that the layout
# can't meet. The last is a whole flat run of about six minutes.
HIER_BAD := $(HIER_DIR)/bad_inputs

# $(call hier_refused,LOG,REASON,COMMAND)
hier_refused = if $(3) > $(1) 2>&1; then echo "hierarchy-bad-inputs: passed a bad input, see $(1)"; exit 1; fi; \
	grep -q -e '$(2)' $(1) || { echo "hierarchy-bad-inputs: failed without '$(2)', see $(1)"; exit 1; }; \
	echo "hierarchy-bad-inputs: refused as expected ($(2)) in $(1)"

hierarchy-bad-inputs: $(HIER_DIR)/boundary_SS.spef
	mkdir -p $(HIER_BAD)
	awk '{ print } /^\*END/ { exit }' $(HIER_DIR)/boundary_SS.spef > $(HIER_BAD)/boundary_one_net.spef
	$(call hier_refused,$(HIER_BAD)/missing_spef.log,can.t read $(HIER_BAD)/missing.spef, \
	    $(call hier_env,SS) HIER_TILE_SPEF=$(HIER_BAD)/missing.spef SIGNOFF_MODE=func HIER_WORK=$(HIER_BAD)/work \
	    HIER_SLACK_FLOOR_PS=0 sta -no_init -no_splash -threads $(HIER_THREADS) -exit scripts/flat_timing.tcl)
	$(call hier_refused,$(HIER_BAD)/no_boundary.log,loaded drivers lack parasitics, \
	    $(call hier_env,SS) HIER_BOUNDARY_SPEF=$(HIER_BAD)/boundary_one_net.spef HIER_LEVEL=flat HIER_WORK=$(HIER_BAD)/work \
	    HIER_SKEW_LIMIT_PS=100 sta -no_init -no_splash -threads $(HIER_THREADS) -exit scripts/clock_skew.tcl)
	$(call hier_refused,$(HIER_BAD)/tile_skew_limit.log,verdict=FAIL, \
	    $(call hier_env,SS) HIER_LEVEL=tile HIER_WORK=$(HIER_BAD)/work HIER_SKEW_LIMIT_PS=10 \
	    sta -no_init -no_splash -threads $(HIER_THREADS) -exit scripts/clock_skew.tcl)
	$(call hier_refused,$(HIER_BAD)/slack_floor.log,verdict=FAIL, \
	    $(call hier_env,SS) SIGNOFF_MODE=shift HIER_WORK=$(HIER_BAD)/work HIER_SLACK_FLOOR_PS=1000 \
	    sta -no_init -no_splash -threads $(HIER_THREADS) -exit scripts/flat_timing.tcl)
