# Request rate of the tile before and after release 1.5's fix of the held-back entry

RATE_DIR := build/rate
RATE_FILES := ni_pkg.sv ni_clock_gate.sv ni_tile_depacketizer.sv ni_tile_packetizer.sv \
    ni_tile_request_port.sv ni_tile_response.sv ni_tile_thread_counters.sv \
    ni_tile_tracking_table.sv ni_tile.sv
RATE_FIX := formal/entry31/ready_counts_grant.patch
RATE_BENCH := model/ni_ref_pkg.sv tb/ni_tile_tb.sv tests/ni_tile_rate_probe.sv

# The RTL after the fix is rtl/, or with RATE_AFTER=grant-low a copy of release 1.4's request
# port whose ready bits fall for a cycle after every grant (the one-AO21 metal fix), which the
# comparison must reject.
RATE_AFTER ?= rtl
rate_after_dir := $(if $(filter rtl,$(RATE_AFTER)),rtl,$(RATE_DIR)/rtl-$(RATE_AFTER))
rate_after_deps := $(if $(filter rtl,$(RATE_AFTER)),$(addprefix rtl/,$(RATE_FILES)),$(RATE_DIR)/rtl-$(RATE_AFTER)/.done)

.PHONY: request-rate

# copies
$(RATE_DIR)/rtl-before/.done: $(addprefix rtl/,$(RATE_FILES)) $(RATE_FIX)
	rm -rf $(@D)
	mkdir -p $(@D)/rtl
	cp $(addprefix rtl/,$(RATE_FILES)) $(@D)/rtl/
	patch -s -R -d $(@D) -p1 < $(RATE_FIX)
	mv $(@D)/rtl/* $(@D)/ && rmdir $(@D)/rtl
	touch $@

$(RATE_DIR)/rtl-grant-low/.done: $(RATE_DIR)/rtl-before/.done
	rm -rf $(@D)
	mkdir -p $(@D)
	cp $(RATE_DIR)/rtl-before/*.sv $(@D)/
	sed -i -e 's/(resource_ok \&\& !(|replay_wanted))/(resource_ok \&\& !(|replay_wanted) \&\& !(|grant))/' \
	    $(@D)/ni_tile_request_port.sv
	! cmp -s $(RATE_DIR)/rtl-before/ni_tile_request_port.sv $(@D)/ni_tile_request_port.sv || \
	    { echo "copy grant-low: the edit did not apply"; exit 1; }
	touch $@

# benches
# Built as the entry-31 bench is, with the probe bound into the tile.
RATE_VERILATOR := verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --cc --main --exe --build -j 2 \
    --top-module ni_tile_tb -o bench --x-initial unique --x-assign unique

# $(call rate_build,RTL folder,build folder)
define rate_build
rm -rf $(2)
mkdir -p $(2)
$(RATE_VERILATOR) --Mdir $(2)/obj $(addprefix $(1)/,$(RATE_FILES)) $(RATE_BENCH) \
    > $(2)/build.log 2>&1 || { tail -20 $(2)/build.log; exit 1; }
touch $(2)/.built
endef

$(RATE_DIR)/bench-before/.built: $(RATE_DIR)/rtl-before/.done $(RATE_BENCH)
	$(call rate_build,$(RATE_DIR)/rtl-before,$(@D))

$(RATE_DIR)/bench-$(RATE_AFTER)/.built: $(rate_after_deps) $(RATE_BENCH)
	$(call rate_build,$(rate_after_dir),$(@D))

# runs and comparison
# The runs of the sign-off bench that the comparison covers, as test,seed (seed 0 for none).
RATE_RUNS := random,1 random,2 throughput,0 full,0

# Reads the probe lines of the run before the fix and the run after it, prints the waits per class
# as before/after and their difference, and exits 1 when a count line is missing or unparsed or
# when the waits with three or more free entries and slots differ.
define RATE_COMPARE
FNR == 1 { side++ }
/^rate entries / {
    if (NF != 8 || $$3 !~ /^(0|1|2|>=3)$$/) { print "    unparsed: " $$0; bad = 1; next }
    e = ($$3 == ">=3") ? 3 : $$3;
    for (s = 0; s < 4; s++) {
        if ($$(5 + s) !~ /^[0-9]+$$/) bad = 1;
        waits[side, e, s] = $$(5 + s)
    }
    rows[side, e]++
}
/^rate total / {
    if (NF != 14) { print "    unparsed: " $$0; bad = 1; next }
    for (f = 4; f <= 14; f += 2) total[side, f] = $$f;
    totals[side]++
}
END {
    for (side = 1; side <= 2; side++) {
        if (totals[side] != 1) bad = 1;
        for (e = 0; e < 4; e++) if (rows[side, e] != 1) bad = 1
    }
    if (bad) { print "    a count line is missing or unparsed"; exit 1 }
    printf "    %-8s %-14s %-14s %-14s %-14s\n", "entries", "slots 0", "slots 1", "slots 2", "slots >=3";
    for (e = 0; e < 4; e++) {
        line = sprintf("    %-8s", e == 3 ? ">=3" : e);
        for (s = 0; s < 4; s++)
            line = line sprintf(" %-14s", waits[1, e, s] "/" waits[2, e, s] " (" waits[2, e, s] - waits[1, e, s] ")");
        print line
    }
    printf "    waits %d/%d (%+d), tight %d/%d, open %d/%d, requests %d/%d, cycles %d/%d, grant cycles %d/%d\n",
        total[1, 4], total[2, 4], total[2, 4] - total[1, 4], total[1, 6], total[2, 6], total[1, 8], total[2, 8],
        total[1, 10], total[2, 10], total[1, 12], total[2, 12], total[1, 14], total[2, 14];
    if (total[1, 8] != total[2, 8]) {
        printf "    waits with three or more free entries and slots differ: %d before, %d after\n", total[1, 8], total[2, 8];
        exit 1
    }
}
endef
export RATE_COMPARE

# The first cycle in which the two traces part, and the cycle before it.
define RATE_PARTING
NR == FNR { before[FNR] = $$0; next }
before[FNR] != $$0 {
    split(before[FNR], b, " ");
    printf "    first difference in cycle %d: ready %s before, %s after, with %d free entries and %d free slots\n",
        $$1, b[4], $$4, $$5, $$6;
    if (FNR > 1) {
        split(before[FNR - 1], p, " ");
        printf "    cycle %d: grant %s, %d free entries, %d free slots\n", p[1], p[7], p[5], p[6]
    }
    parted = 1; exit
}
END { if (!parted) print "    the traces do not differ" }
endef
export RATE_PARTING

# A run passes when the simulator exits 0 within its time limit, the bench prints BENCH PASS and
# neither BENCH FAIL nor an error of the simulator.
request-rate: $(RATE_DIR)/bench-before/.built $(RATE_DIR)/bench-$(RATE_AFTER)/.built
	@status=0; \
	echo "request waits, before the fix / after it ($(rate_after_dir)), at +period_ns=0.943"; \
	for run in $(RATE_RUNS); do \
	    test=$${run%,*}; seed=$${run#*,}; \
	    plusargs="+test=$$test"; name=$$test; \
	    if [ "$$seed" != 0 ]; then plusargs="$$plusargs +seed=$$seed"; name="$${test}_$$seed"; fi; \
	    echo "$$plusargs"; \
	    for side in before $(RATE_AFTER); do \
	        log=$(RATE_DIR)/bench-$$side/$$name.log; \
	        timeout 300 $(RATE_DIR)/bench-$$side/obj/bench $$plusargs +period_ns=0.943 \
	            +rate_trace=$(RATE_DIR)/bench-$$side/$$name.trace > $$log 2>&1; run_status=$$?; \
	        if [ $$run_status -ne 0 ] || ! grep -q '^BENCH PASS$$' $$log \
	            || grep -q -E 'BENCH FAIL|%Error|Assertion failed' $$log \
	            || [ ! -s $(RATE_DIR)/bench-$$side/$$name.trace ]; then \
	            echo "    run $$side failed (exit $$run_status, log $$log)"; status=1; \
	        fi; \
	    done; \
	    awk "$$RATE_COMPARE" $(RATE_DIR)/bench-before/$$name.log $(RATE_DIR)/bench-$(RATE_AFTER)/$$name.log || status=1; \
	    awk "$$RATE_PARTING" $(RATE_DIR)/bench-before/$$name.trace $(RATE_DIR)/bench-$(RATE_AFTER)/$$name.trace || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "request-rate: FAIL"; exit 1; fi; \
	echo "request-rate: every difference lies in cycles with at most two free entries or slots"
