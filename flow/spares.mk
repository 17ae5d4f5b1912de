# Spare-cell groups of the routed levels, and the check on two broken copies of the tile

FLOW_HOME ?= /opt/orfs/flow
SPARES_TILE_DEF ?= build/ni_tile/final/ni_tile.def
SPARES_TOP_DEF ?= build/amethyst_ni/final/amethyst_ni.def
SPARES_TILE_MASTER := ni_tile
SPARES_LEFS := $(foreach vt,R L SL,$(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_*.lef))
SPARES_DIR := build/spares

.PHONY: spares spares-bad

# $(call check_spares,DEF,options)
check_spares = python3 scripts/check_spares.py --def $(1) --lef $(SPARES_LEFS) $(2)

spares:
	test -n "$(SPARES_LEFS)" || { echo "check_spares: FAIL, no cell LEFs under $(FLOW_HOME)"; exit 1; }
	status=0; \
	$(call check_spares,$(SPARES_TILE_DEF)) || status=1; \
	$(call check_spares,$(SPARES_TOP_DEF),--tile-master $(SPARES_TILE_MASTER)) || status=1; \
	exit $$status

# The check must fail on each copy and name the expected reason.
# $(call spares_expect_fail,copy,reason)
define spares_expect_fail
$(call check_spares,$(1)) > $(1).log; status=$$?; cat $(1).log; \
if [ $$status -eq 0 ] || ! grep -qF "$(2)" $(1).log; then \
    echo "spares-bad: FAIL, $(1) did not fail with \"$(2)\" (exit $$status)"; exit 1; \
fi; \
echo "spares-bad: $(1) fails as expected"
endef

# One copy loses the NAND2 of the first group, component and connections, so that group is
# incomplete. The other takes one AND2 input of that group off its net, so it floats.
SPARES_INCOMPLETE := $(SPARES_DIR)/incomplete.def
SPARES_FLOATING := $(SPARES_DIR)/floating.def

spares-bad:
	test -n "$(SPARES_LEFS)" || { echo "spares-bad: no cell LEFs under $(FLOW_HOME)"; exit 1; }
	mkdir -p $(SPARES_DIR)
	group=$$(awk '$$1 == "COMPONENTS" { inside = 1 } $$1 == "END" && $$2 == "COMPONENTS" { exit } \
	    inside && $$1 == "-" && $$2 ~ /^spare_[0-9]+_nand2$$/ { sub(/^spare_/, "", $$2); sub(/_nand2$$/, "", $$2); print $$2; exit }' \
	    $(SPARES_TILE_DEF)); \
	test -n "$$group" || { echo "spares-bad: no spare group in $(SPARES_TILE_DEF)"; exit 1; }; \
	awk -v cell=spare_$${group}_nand2 '$$1 == "COMPONENTS" && NF == 3 { inside = 1; $$2 = $$2 - 1 } \
	    $$1 == "END" && $$2 == "COMPONENTS" { inside = 0 } \
	    inside && $$1 == "-" && $$2 == cell { next } \
	    { gsub(" \\( " cell " [A-Za-z0-9]+ \\)", ""); print }' $(SPARES_TILE_DEF) > $(SPARES_INCOMPLETE); \
	! grep -qE "[( ]spare_$${group}_nand2 " $(SPARES_INCOMPLETE) || \
	    { echo "spares-bad: spare_$${group}_nand2 is still in $(SPARES_INCOMPLETE)"; exit 1; }; \
	sed -e "s/ ( spare_$${group}_and2 A )//" $(SPARES_TILE_DEF) > $(SPARES_FLOATING); \
	! cmp -s $(SPARES_TILE_DEF) $(SPARES_FLOATING) || \
	    { echo "spares-bad: spare_$${group}_and2 A is on no net in $(SPARES_TILE_DEF)"; exit 1; }; \
	status=0; \
	( $(call spares_expect_fail,$(SPARES_INCOMPLETE),incomplete group $$group:) ) || status=1; \
	( $(call spares_expect_fail,$(SPARES_FLOATING),spare_$${group}_and2 A floats) ) || status=1; \
	exit $$status

# Pictures of the routed levels with the spare groups framed in red (doc/pictures)
SPARES_PICTURE_LEFS := $(foreach lef,$(SPARES_LEFS) build/ni_tile/views/ni_tile.lef,--lef $(lef))

spare-pictures:
	mkdir -p $(SPARES_DIR)
	python3 scripts/spare_picture.py --def $(SPARES_TILE_DEF) $(SPARES_PICTURE_LEFS) --um-per-pixel 0.1 \
	    --out $(SPARES_DIR)/ni_tile_spares.png
	python3 scripts/spare_picture.py --def $(SPARES_TOP_DEF) $(SPARES_PICTURE_LEFS) --um-per-pixel 0.5 --frame 3 \
	    --out $(SPARES_DIR)/amethyst_ni_spares.png

.PHONY: spare-pictures
