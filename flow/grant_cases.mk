# Release grants against the held-back entry and slot: the tile bench on rtl/ and on faulty copies

GRANT_CASES_DIR := build/grant_cases
GRANT_CASES_FILES := ni_pkg.sv ni_clock_gate.sv ni_tile_depacketizer.sv ni_tile_packetizer.sv \
    ni_tile_request_port.sv ni_tile_response.sv ni_tile_thread_counters.sv \
    ni_tile_tracking_table.sv ni_tile.sv
GRANT_CASES_FIX := formal/entry31/ready_counts_grant.patch
GRANT_CASES_BENCH := model/ni_ref_pkg.sv tests/ni_tile_grant_cases_tb.sv

.PHONY: grant-cases grant-cases-bench grant-cases-bad

grant-cases: grant-cases-bench grant-cases-bad

# copies
# unfixed: the request port without the grant terms. slots: the fix in the entry sum only.
# acquire: an acquire sent without its free-entry test. ready-reset: ready bits that are not held
# low in reset.
grant_cases_slots_EDIT := s/+ {3'd0, |acquire_send} + {3'd0, |grant});/+ {3'd0, |acquire_send});/
grant_cases_slots_FILE := ni_tile_request_port.sv

grant_cases_acquire_EDIT := /assign acquire_ok = |acquire_send/{n;s/&& (free_entries >= COUNT_W'(3) + COUNT_W'(any_ready))/\&\& 1'b1/}
grant_cases_acquire_FILE := ni_tile_request_port.sv

grant_cases_ready-reset_EDIT := s/if (!rst_n) core_req_ready <= '0;/if (1'b0)   core_req_ready <= '0;/
grant_cases_ready-reset_FILE := ni_tile_request_port.sv

$(GRANT_CASES_DIR)/rtl-unfixed/.done: $(addprefix rtl/,$(GRANT_CASES_FILES)) $(GRANT_CASES_FIX)
	rm -rf $(@D)
	mkdir -p $(@D)/rtl
	cp $(addprefix rtl/,$(GRANT_CASES_FILES)) $(@D)/rtl/
	patch -s -R -d $(@D) -p1 < $(GRANT_CASES_FIX)
	mv $(@D)/rtl/* $(@D)/ && rmdir $(@D)/rtl
	touch $@

# A copy counts only when its edit changed the file.
$(GRANT_CASES_DIR)/rtl-%/.done: $(addprefix rtl/,$(GRANT_CASES_FILES))
	rm -rf $(@D)
	mkdir -p $(@D)
	cp $(addprefix rtl/,$(GRANT_CASES_FILES)) $(@D)/
	sed -i -e "$(grant_cases_$*_EDIT)" $(@D)/$(grant_cases_$*_FILE)
	! cmp -s rtl/$(grant_cases_$*_FILE) $(@D)/$(grant_cases_$*_FILE) || \
	    { echo "copy $*: the edit did not apply"; exit 1; }
	touch $@

# bench
GRANT_CASES_RUNS := full,1 full,2 queue,3 queue,4 reset,5
GRANT_CASES_VERILATOR := verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --cc --main --exe --build -j 2 \
    --top-module ni_tile_grant_cases_tb -o bench --x-initial unique --x-assign unique

# $(call grant_cases_build,RTL folder,build folder)
define grant_cases_build
rm -rf $(2)
mkdir -p $(2)
$(GRANT_CASES_VERILATOR) --Mdir $(2)/obj $(addprefix $(1)/,$(GRANT_CASES_FILES)) $(GRANT_CASES_BENCH) \
    > $(2)/build.log 2>&1 || { tail -20 $(2)/build.log; exit 1; }
endef

# A run passes on BENCH PASS as its last line, with no failure of the bench, the model or the
# simulator. $(call grant_cases_runs,build folder,runs) sets status to the number of failed runs.
define grant_cases_runs
status=0; \
for run in $(2); do \
    test=$${run%,*}; seed=$${run#*,}; \
    log=$(1)/$$test-$$seed.log; \
    timeout 60 $(1)/obj/bench +test=$$test +seed=$$seed > $$log 2>&1; \
    if [ "$$(grep -v '^- ' $$log | tail -1)" = "BENCH PASS" ] \
        && ! grep -q -E 'BENCH FAIL|REF FAIL|%Error|Assertion failed' $$log; then \
        echo "+test=$$test +seed=$$seed: PASS"; \
    else \
        echo "+test=$$test +seed=$$seed: FAIL (log $$log)"; status=$$((status + 1)); \
    fi; \
    grep -E "^$$test test" $$log | sed 's/^/    /'; \
    grep -E 'BENCH FAIL' $$log | head -2 | sed 's/^/    /'; \
done
endef

grant-cases-bench:
	$(call grant_cases_build,rtl,$(GRANT_CASES_DIR)/bench)
	@$(call grant_cases_runs,$(GRANT_CASES_DIR)/bench,$(GRANT_CASES_RUNS)); exit $$status

# Each copy must fail the run that aims at its fault: the port without the grant terms the full
# and the queue runs, the fix without its slot term the queue run, the acquire the full run, and
# the ready bits out in reset the reset run.
GRANT_CASES_BAD := unfixed:full,1 unfixed:queue,3 slots:queue,3 acquire:full,1 ready-reset:reset,5

grant-cases-bad: $(foreach c,unfixed slots acquire ready-reset,$(GRANT_CASES_DIR)/rtl-$(c)/.done)
	$(call grant_cases_build,$(GRANT_CASES_DIR)/rtl-unfixed,$(GRANT_CASES_DIR)/bench-unfixed)
	$(call grant_cases_build,$(GRANT_CASES_DIR)/rtl-slots,$(GRANT_CASES_DIR)/bench-slots)
	$(call grant_cases_build,$(GRANT_CASES_DIR)/rtl-acquire,$(GRANT_CASES_DIR)/bench-acquire)
	$(call grant_cases_build,$(GRANT_CASES_DIR)/rtl-ready-reset,$(GRANT_CASES_DIR)/bench-ready-reset)
	@missed=0; \
	for item in $(GRANT_CASES_BAD); do \
	    copy=$${item%%:*}; run=$${item#*:}; \
	    echo "copy $$copy:"; \
	    $(call grant_cases_runs,$(GRANT_CASES_DIR)/bench-$$copy,$$run); \
	    [ $$status -eq 1 ] || { echo "copy $$copy passed $$run, which must fail"; missed=1; }; \
	done; \
	if [ $$missed -ne 0 ]; then echo "grant-cases-bad: a copy passed a run that must fail"; exit 1; fi; \
	echo "grant-cases-bad: every copy fails as expected"
