# Release 1.2: the functional ECO on release 1.1 (specification, RTL freeze; design review, ECO 1)
#
# rtl/ and tb/ stay as release 1.1 has them. eco/rtl.patch (the design change) and eco/tests.patch
# (benches that only add) are applied with patch -p1 to a copy of both under build/eco/src, which
# the ECO's configurations (signoff/ni_tile_eco.toml, signoff/amethyst_ni_eco.toml) read. A patch
# that does not apply exactly (no fuzz, no offset beyond the hunk) stops the target.

ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_RTL_PATCH := eco/rtl.patch
ECO_TEST_PATCH := $(sort $(wildcard eco/tests*.patch))

.PHONY: eco-sources

eco-sources: $(ECO_SRC)/applied

$(ECO_SRC)/applied: $(wildcard rtl/*.sv) $(wildcard tb/*.sv) $(ECO_RTL_PATCH) $(ECO_TEST_PATCH)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	patch -d $(ECO_SRC) -p1 --fuzz=0 --batch --no-backup-if-mismatch < $(ECO_RTL_PATCH)
	for part in $(ECO_TEST_PATCH); do \
	    patch -d $(ECO_SRC) -p1 --fuzz=0 --batch --no-backup-if-mismatch < $$part || exit 1; \
	done
	touch $@
