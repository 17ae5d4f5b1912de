# The tile bench's entries run on the RTL and on a copy whose sync port never takes one entry

ENTRIES_DIR := build/entries
ENTRIES_RTL ?= rtl
ENTRIES_FILES := ni_pkg.sv ni_clock_gate.sv ni_tile_depacketizer.sv ni_tile_packetizer.sv \
    ni_tile_request_port.sv ni_tile_response.sv ni_tile_thread_counters.sv \
    ni_tile_tracking_table.sv ni_tile.sv
ENTRIES_SEEDS := 7 8 9
ENTRIES_VERILATOR := verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --cc --main --exe --build -j 4 \
    --top-module ni_tile_tb -o bench --x-initial unique --x-assign unique

.PHONY: entries-bench entries-bench-bad

# $(call entries_build,RTL folder,build folder)
define entries_build
rm -rf $(2)
mkdir -p $(2)
$(ENTRIES_VERILATOR) --Mdir $(2)/obj $(addprefix $(1)/,$(ENTRIES_FILES)) model/ni_ref_pkg.sv \
    tb/ni_tile_tb.sv > $(2)/build.log 2>&1 || { tail -20 $(2)/build.log; exit 1; }
endef

# $(call entries_run,build folder,seed) writes seed-N.log
entries_run = timeout 60 $(1)/obj/bench +test=entries +seed=$(2) +period_ns=0.943 > $(1)/seed-$(2).log 2>&1

# bench
# A seed passes on BENCH PASS as the last line, no error of the bench, the model or the simulator,
# and no entry that a release never took.
entries-bench:
	$(call entries_build,$(ENTRIES_RTL),$(ENTRIES_DIR)/bench)
	@status=0; \
	for seed in $(ENTRIES_SEEDS); do \
	    log=$(ENTRIES_DIR)/bench/seed-$$seed.log; \
	    $(call entries_run,$(ENTRIES_DIR)/bench,$$seed); \
	    if [ "$$(grep -v '^- ' $$log | tail -1)" = "BENCH PASS" ] \
	        && ! grep -q -E 'BENCH FAIL|BENCH ERROR|REF FAIL|%Error|Assertion failed' $$log \
	        && grep -q -x 'entries never used by release: none' $$log; then \
	        echo "entries seed $$seed: PASS"; \
	    else \
	        echo "entries seed $$seed: FAIL (log $$log)"; status=1; \
	    fi; \
	    grep '^entries never used by' $$log | sed 's/^/    /'; \
	done; \
	exit $$status

# faulty copy
# The sync port sees entry 17 as taken, so no release or acquire is placed there. We mask an entry
# in the middle of the table on purpose. At either end a grant that the free count allows can find
# no entry at all, and the run then stops on the table's own assertion before the completeness check.
ENTRIES_BAD_ENTRY := 17
ENTRIES_BAD_EDIT := s/free_high\[e\] = free_low\[DEPTH-1-e\];/free_high[e] = free_low[DEPTH-1-e] \&\& e != DEPTH-1-$(ENTRIES_BAD_ENTRY);/

$(ENTRIES_DIR)/rtl-no-entry/.bad: $(addprefix $(ENTRIES_RTL)/,$(ENTRIES_FILES))
	rm -rf $(@D)
	mkdir -p $(@D)
	cp $(addprefix $(ENTRIES_RTL)/,$(ENTRIES_FILES)) $(@D)/
	sed -i -e "$(ENTRIES_BAD_EDIT)" $(@D)/ni_tile_tracking_table.sv
	! cmp -s $(ENTRIES_RTL)/ni_tile_tracking_table.sv $(@D)/ni_tile_tracking_table.sv || \
	    { echo "faulty copy: the edit did not apply"; exit 1; }
	touch $@

# The copy must fail at seed 7 on the completeness check alone, with exactly the masked entry
# missing for releases. Any other error means that something else caught the fault.
entries-bench-bad: $(ENTRIES_DIR)/rtl-no-entry/.bad
	$(call entries_build,$(ENTRIES_DIR)/rtl-no-entry,$(ENTRIES_DIR)/bench-no-entry)
	@log=$(ENTRIES_DIR)/bench-no-entry/seed-7.log; \
	$(call entries_run,$(ENTRIES_DIR)/bench-no-entry,7); \
	grep '^entries never used by' $$log | sed 's/^/    /'; \
	if [ "$$(grep -v '^- ' $$log | tail -1)" = "BENCH FAIL" ] \
	    && grep -q -E '^BENCH ERROR cycle [0-9]+: a release never took some entries$$' $$log \
	    && [ "$$(grep -c '^BENCH ERROR' $$log)" -eq 1 ] \
	    && ! grep -q -E 'REF FAIL|%Error|Assertion failed' $$log \
	    && grep -q -x 'entries never used by release: $(ENTRIES_BAD_ENTRY)' $$log; then \
	    echo "entries-bench-bad: the copy without entry $(ENTRIES_BAD_ENTRY) fails the completeness check, as it must"; \
	else \
	    echo "entries-bench-bad: the copy did not fail on the completeness check alone (log $$log)"; exit 1; \
	fi
