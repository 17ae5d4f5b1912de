# Stores and loads taken per cycle at the block's ports: the top bench on rtl/ and on release 1.5's corner

STORE_RATE_DIR := build/store_rate
STORE_RATE_FILES := ni_pkg.sv ni_clock_gate.sv ni_clock_divider.sv ni_reset_register.sv \
    ni_tile_depacketizer.sv ni_tile_packetizer.sv ni_tile_request_port.sv ni_tile_response.sv \
    ni_tile_thread_counters.sv ni_tile_tracking_table.sv ni_tile.sv ni_top_config.sv \
    ni_top_ejection_port.sv ni_top_flit_buffer.sv ni_top_injection_buffer.sv ni_top_injection_port.sv \
    ni_top_link_register.sv ni_top_sync_handler.sv amethyst_ni.sv
STORE_RATE_PATCH := tests/cases/release_1_5_store_corner.patch
STORE_RATE_BENCH := tests/amethyst_ni_store_rate_tb.sv

.PHONY: store-rate store-rate-bad

# copy with release 1.5's corner, which holds every store head until its tail is in
$(STORE_RATE_DIR)/rtl-release-1.5/.done: $(addprefix rtl/,$(STORE_RATE_FILES)) $(STORE_RATE_PATCH)
	rm -rf $(@D)
	mkdir -p $(@D)/rtl
	cp $(addprefix rtl/,$(STORE_RATE_FILES)) $(@D)/rtl/
	patch -s -N -t -p1 -d $(@D) < $(STORE_RATE_PATCH) || { echo "copy release-1.5: the patch did not apply"; exit 1; }
	mv $(@D)/rtl/* $(@D)/ && rmdir $(@D)/rtl
	touch $@

# bench
STORE_RATE_RUNS := stores,1 stores,2 loads,1 loads,2 all,1 all,2 edges,1 stalls,1
STORE_RATE_VERILATOR := verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -j 2 -DTILE_LINK_CHECK \
    --top-module amethyst_ni_store_rate_tb -o bench --x-initial unique --x-assign unique

# $(call store_rate_build,RTL folder,build folder)
define store_rate_build
rm -rf $(2)
mkdir -p $(2)
$(STORE_RATE_VERILATOR) --Mdir $(2)/obj $(addprefix $(1)/,$(STORE_RATE_FILES)) $(STORE_RATE_BENCH) \
    > $(2)/build.log 2>&1 || { tail -20 $(2)/build.log; exit 1; }
endef

# A run passes when the bench exits 0 within its time limit with BENCH PASS as its last line, and
# prints no failure of its own or of the simulator. $(call store_rate_runs,build folder,runs) sets
# status to the number of failed runs.
define store_rate_runs
status=0; \
for run in $(2); do \
    test=$${run%,*}; seed=$${run#*,}; \
    log=$(1)/$$test-$$seed.log; \
    timeout 120 $(1)/obj/bench +test=$$test +seed=$$seed +period_ns=0.943 > $$log 2>&1; code=$$?; \
    if [ $$code -eq 0 ] && [ "$$(grep -v '^- ' $$log | tail -1)" = "BENCH PASS" ] \
        && ! grep -q -E 'BENCH FAIL|%Error|Assertion failed' $$log; then \
        echo "+test=$$test +seed=$$seed: PASS"; \
    else \
        echo "+test=$$test +seed=$$seed: FAIL (exit $$code, log $$log)"; status=$$((status + 1)); \
    fi; \
    grep -E '^(store|load) rate tile|^port [01]:' $$log | sed 's/^/    /'; \
    grep -E 'BENCH FAIL' $$log | head -2 | sed 's/^/    /'; \
done
endef

store-rate:
	$(call store_rate_build,rtl,$(STORE_RATE_DIR)/bench)
	@$(call store_rate_runs,$(STORE_RATE_DIR)/bench,$(STORE_RATE_RUNS)); exit $$status

# Release 1.5's corner must fail the store runs with 1,600 stores in the 4,000 cycles on both tiles,
# the 0.4 per cycle of its five-cycle credit loop against four credits.
STORE_RATE_BAD_RUNS := stores,1 stores,2

store-rate-bad: $(STORE_RATE_DIR)/rtl-release-1.5/.done
	$(call store_rate_build,$(STORE_RATE_DIR)/rtl-release-1.5,$(STORE_RATE_DIR)/bench-release-1.5)
	@missed=0; \
	for item in $(STORE_RATE_BAD_RUNS); do \
	    $(call store_rate_runs,$(STORE_RATE_DIR)/bench-release-1.5,$$item); \
	    log=$(STORE_RATE_DIR)/bench-release-1.5/$${item%,*}-$${item#*,}.log; \
	    [ $$status -eq 1 ] || { echo "release 1.5's corner passed $$item, which must fail"; missed=1; }; \
	    lines=$$(grep -c -E '^store rate tile [56]: 1600 stores in 4000 cycles, 0\.4000 per cycle$$' $$log); \
	    [ "$$lines" -eq 2 ] || { echo "release 1.5's corner did not give 0.4000 on both tiles in $$item"; missed=1; }; \
	done; \
	if [ $$missed -ne 0 ]; then echo "store-rate-bad: a run did not fail as expected"; exit 1; fi; \
	echo "store-rate-bad: release 1.5's corner fails at 0.4000 stores per cycle, as expected"
