# Request rate of the tile before and after release 1.5's fix of the held-back entry

RATE_DIR := build/rate
RATE_FILES := ni_pkg.sv ni_clock_gate.sv ni_tile_depacketizer.sv ni_tile_packetizer.sv \
    ni_tile_request_port.sv ni_tile_response.sv ni_tile_thread_counters.sv \
    ni_tile_tracking_table.sv ni_tile.sv
RATE_PATCH := formal/entry31/ready_counts_grant.patch
RATE_BENCH := model/ni_ref_pkg.sv tb/ni_tile_tb.sv tests/ni_tile_rate_probe.sv

# The RTL before the fix is rtl/ with the fix's patch reversed, so that both sides count a waiting
# acquire and differ only in the grant terms. The RTL after the fix is rtl/, or with
# RATE_AFTER=grant-low a copy of the port before the fix whose ready bits fall for a cycle after
# every grant (the one-AO21 metal fix), which the target must reject.
RATE_AFTER ?= rtl
rate_after_dir := $(if $(filter rtl,$(RATE_AFTER)),rtl,$(RATE_DIR)/rtl-$(RATE_AFTER))
rate_after_deps := $(if $(filter rtl,$(RATE_AFTER)),$(addprefix rtl/,$(RATE_FILES)),$(RATE_DIR)/rtl-$(RATE_AFTER)/.done)

.PHONY: request-rate

# copies
$(RATE_DIR)/rtl-before/.done: $(addprefix rtl/,$(RATE_FILES)) $(RATE_PATCH)
	rm -rf $(@D)
	mkdir -p $(@D)/rtl
	cp $(addprefix rtl/,$(RATE_FILES)) $(@D)/rtl/
	patch -s -R -d $(@D) -p1 < $(RATE_PATCH)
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

# runs and checks
# The runs of the sign-off bench that the target covers, as test,seed (seed 0 for none).
RATE_RUNS := random,1 random,2 throughput,0 full,0

# The whole-run figures before and after the fix. Printed and not judged, because the bench's
# core draws its traffic according to the ready bits and the runs drift apart after the first
# cycle in which these differ.
define RATE_WHOLE
FNR == 1 { side++ }
/^rate run / {
    if (NF != 12 || $$4 !~ /^[0-9]+$$/ || $$6 !~ /^[0-9]+$$/ || $$10 !~ /^[1-9][0-9]*$$/ || $$12 !~ /^[0-9]+$$/) {
        print "    unparsed: " $$0; bad = 1; next
    }
    waits[side] = $$4; taken[side] = $$6; cycles[side] = $$10; grants[side] = $$12; runs[side]++
}
END {
    if (runs[1] != 1 || runs[2] != 1) { print "    the whole-run line is missing or repeated"; exit 1 }
    if (bad) exit 1;
    printf "    whole run, before / after: waits %d / %d, taken %d / %d, cycles %d / %d, grant cycles %d / %d, taken per cycle %.4f / %.4f\n",
        waits[1], waits[2], taken[1], taken[2], cycles[1], cycles[2], grants[1], grants[2],
        taken[1] / cycles[1], taken[2] / cycles[2]
}
endef
export RATE_WHOLE

# The fix-only cycles of one run, from the probe's tables. With side=before the probe's copy of
# the rule without the grant terms must give exactly the ready bits of the port before the fix.
# With side=after the run fails when a fix-only cycle leaves more than two entries and more than
# two slots free after its counted takes and the grant, or when the ready bits rise above the old
# rule.
define RATE_FIX
/^rate (fix_left|fix_registered|lost_left|lost_registered) entries / {
    if (NF != 9 || $$4 !~ /^(0|1|2|>=3)$$/ || $$5 != "slots") { print "    unparsed: " $$0; bad = 1; next }
    e = ($$4 == ">=3") ? 3 : $$4;
    for (s = 0; s < 4; s++) {
        if ($$(6 + s) !~ /^[0-9]+$$/) { print "    unparsed: " $$0; bad = 1 }
        count[$$2, e, s] = $$(6 + s)
    }
    rows[$$2, e]++
}
/^rate fix cycles / {
    if (NF != 18) { print "    unparsed: " $$0; bad = 1; next }
    for (f = 4; f <= 18; f += 2) {
        if ($$f !~ /^-?[0-9]+$$/) { print "    unparsed: " $$0; bad = 1 }
        fix[$$(f - 1)] = $$f
    }
    fixes++
}
/^rate max / {
    if (NF != 10) { print "    unparsed: " $$0; bad = 1; next }
    for (f = 4; f <= 10; f += 2) {
        if ($$f !~ /^-?[0-9]+$$/) { print "    unparsed: " $$0; bad = 1 }
        most[$$(f - 1)] = $$f
    }
    maxima++
}
END {
    split("fix_left fix_registered lost_left lost_registered", tables, " ");
    for (t = 1; t <= 4; t++)
        for (e = 0; e < 4; e++)
            if (rows[tables[t], e] != 1) bad = 1;
    if (fixes != 1 || maxima != 1) bad = 1;
    if (bad) { print "    a probe line of the " side " run is missing or unparsed"; exit 1 }
    if (side == "before") {
        if (fix["cycles"] + fix["raised"] + fix["sums_lowered"] + fix["sums_raised"] != 0) {
            printf "    the probe's rule without the grant terms differs from the port before the fix: lowered %d, raised %d, sums %d / %d cycles\n",
                fix["cycles"], fix["raised"], fix["sums_lowered"], fix["sums_raised"];
            exit 1
        }
        print "    the probe's rule without the grant terms gives the ready bits of the port before the fix in every cycle";
        exit 0
    }
    printf "    fix-only cycles %d (first %d), resource_ok below the old rule in %d cycles, waits lost %d\n",
        fix["cycles"], fix["first"], fix["sums_lowered"], fix["lost"];
    for (pass = 1; pass <= 2; pass++) {
        if (pass == 1) print "    free after the counted takes and the grant (0 holds 0 or less, lowest " (fix["cycles"] ? fix["left_min"] : "none") ")";
        else print "    registered free_entries and free_slots in the waiting cycle";
        printf "      %-8s %-22s %-22s\n", "", "fix-only cycles", "waits lost";
        printf "      %-8s %5s%5s%5s%5s  %5s%5s%5s%5s\n", "entries", "0", "1", "2", ">=3", "0", "1", "2", ">=3";
        for (e = 0; e < 4; e++) {
            line = sprintf("      %-8s", e == 3 ? ">=3" : e);
            for (s = 0; s < 4; s++) line = line sprintf("%5d", count[pass == 1 ? "fix_left" : "fix_registered", e, s]);
            line = line "  ";
            for (s = 0; s < 4; s++) line = line sprintf("%5d", count[pass == 1 ? "lost_left" : "lost_registered", e, s]);
            print line
        }
    }
    for (key in most) if (most[key] < 0) most[key] = "none";
    printf "    largest registered in the waiting cycle: fix-only %s entries, %s slots; waits lost %s entries, %s slots\n",
        most["fix_entries"], most["fix_slots"], most["lost_entries"], most["lost_slots"];
    if (fix["wide"] != 0) {
        printf "    %d fix-only cycles leave more than two entries and more than two slots free\n", fix["wide"];
        bad = 1
    }
    if (fix["raised"] != 0 || fix["sums_raised"] != 0) {
        printf "    ready bits above the rule without the grant terms in %d cycles, resource_ok in %d\n", fix["raised"], fix["sums_raised"];
        bad = 1
    }
    exit bad
}
endef
export RATE_FIX

# The first cycle in which the two traces part, and the cycle before it.
define RATE_PARTING
NR == FNR { before[FNR] = $$0; next }
before[FNR] != $$0 {
    split(before[FNR], b, " ");
    printf "    traces part in cycle %d: ready %s before, %s after, with %d free entries and %d free slots\n",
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
	echo "request rate, the port without the grant terms (before) and $(rate_after_dir) (after), at +period_ns=0.943"; \
	for run in $(RATE_RUNS); do \
	    test=$${run%,*}; seed=$${run#*,}; \
	    plusargs="+test=$$test"; name=$$test; \
	    if [ "$$seed" != 0 ]; then plusargs="$$plusargs +seed=$$seed"; name="$${test}_$$seed"; fi; \
	    echo "$$plusargs"; \
	    for side in before $(RATE_AFTER); do \
	        log=$(RATE_DIR)/bench-$$side/$$name.log; \
	        rm -f $$log $(RATE_DIR)/bench-$$side/$$name.trace; \
	        timeout 300 $(RATE_DIR)/bench-$$side/obj/bench $$plusargs +period_ns=0.943 \
	            +rate_trace=$(RATE_DIR)/bench-$$side/$$name.trace > $$log 2>&1; run_status=$$?; \
	        if [ $$run_status -ne 0 ] || ! grep -q '^BENCH PASS$$' $$log \
	            || grep -q -E 'BENCH FAIL|%Error|Assertion failed' $$log \
	            || [ ! -s $(RATE_DIR)/bench-$$side/$$name.trace ]; then \
	            echo "    run $$side failed (exit $$run_status, log $$log)"; status=1; \
	        fi; \
	    done; \
	    awk "$$RATE_WHOLE" $(RATE_DIR)/bench-before/$$name.log $(RATE_DIR)/bench-$(RATE_AFTER)/$$name.log || status=1; \
	    awk "$$RATE_PARTING" $(RATE_DIR)/bench-before/$$name.trace $(RATE_DIR)/bench-$(RATE_AFTER)/$$name.trace || status=1; \
	    awk -v side=before "$$RATE_FIX" $(RATE_DIR)/bench-before/$$name.log || status=1; \
	    awk -v side=after "$$RATE_FIX" $(RATE_DIR)/bench-$(RATE_AFTER)/$$name.log || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "request-rate: FAIL"; exit 1; fi; \
	echo "request-rate: every fix-only cycle leaves at most two free entries or at most two free slots"
