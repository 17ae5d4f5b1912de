# The top's ECO bench: sign-off's function checks of the ECO configuration on the patched RTL, and the
# same checks on release 1.1's RTL with only the top's test patch, where they must fail

ECO_BENCH_TOP_DIR := build/eco-bench-top
ECO_BENCH_TOP_R11 ?= $(ECO_BENCH_TOP_DIR)/r11
ECO_BENCH_TOP_OLD_RTL ?= rtl
ECO_BENCH_TOP_CHECKS := design,bench,coverage,mutants

.PHONY: eco-bench-top eco-bench-top-release-1.1

eco-bench-top: eco-sources
	signoff run signoff/amethyst_ni_eco.toml --only $(ECO_BENCH_TOP_CHECKS) -j 4 --out $(ECO_BENCH_TOP_DIR)/eco

# Scratch copies of the ECO configuration, its benches and design JSON read the release 1.1 copy. The
# target passes only when sign-off fails and a run of the ECO bench failed on a next tag.
eco-bench-top-release-1.1: eco/tests.patch
	rm -rf $(ECO_BENCH_TOP_R11)
	mkdir -p $(ECO_BENCH_TOP_R11)/src
	cp -r $(ECO_BENCH_TOP_OLD_RTL) $(ECO_BENCH_TOP_R11)/src/rtl
	cp -r tb $(ECO_BENCH_TOP_R11)/src/tb
	patch -d $(ECO_BENCH_TOP_R11)/src -p1 --fuzz=0 --batch --no-backup-if-mismatch < eco/tests.patch
	sed 's|build/eco/src/|$(ECO_BENCH_TOP_R11)/src/|g' designs/amethyst_ni_eco.json > $(ECO_BENCH_TOP_R11)/amethyst_ni_eco.json
	sed 's|build/eco/src/|$(ECO_BENCH_TOP_R11)/src/|g' signoff/amethyst_ni_eco.benches.toml \
	    > $(ECO_BENCH_TOP_R11)/amethyst_ni_eco.benches.toml
	sed -e 's|"signoff/amethyst_ni_eco.benches.toml"|"$(ECO_BENCH_TOP_R11)/amethyst_ni_eco.benches.toml"|' \
	    -e 's|^design = .*|design = "$(ECO_BENCH_TOP_R11)/amethyst_ni_eco.json"|' \
	    signoff/amethyst_ni_eco.toml > $(ECO_BENCH_TOP_R11)/amethyst_ni_eco.toml
	! grep -q '"build/eco/src' $(ECO_BENCH_TOP_R11)/*.toml $(ECO_BENCH_TOP_R11)/*.json || \
	    { echo "$@: a scratch file still reads build/eco/src"; exit 1; }
	! signoff run $(ECO_BENCH_TOP_R11)/amethyst_ni_eco.toml --only $(ECO_BENCH_TOP_CHECKS) -j 4 \
	    --out $(ECO_BENCH_TOP_R11)/signoff > $(ECO_BENCH_TOP_R11)/signoff.log 2>&1 || \
	    { cat $(ECO_BENCH_TOP_R11)/signoff.log; echo "$@: FAIL, sign-off passed release 1.1's RTL"; exit 1; }
	cat $(ECO_BENCH_TOP_R11)/signoff.log
	grep -rlq "next tags not 0 after reset" $(ECO_BENCH_TOP_R11)/signoff || \
	    { echo "$@: FAIL, no run of the ECO bench failed on a next tag"; exit 1; }
	echo "$@: sign-off fails on release 1.1's RTL, on the ECO bench's next-tag check"
