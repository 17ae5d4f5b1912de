# Acquire wait under load and the store rate through the corner: the tile bench on rtl/ and on release 1.5's copies

ACQUIRE_WAIT_DIR := build/acquire_wait
ACQUIRE_WAIT_FILES := ni_pkg.sv ni_clock_gate.sv ni_tile_depacketizer.sv ni_tile_packetizer.sv \
    ni_tile_request_port.sv ni_tile_response.sv ni_tile_thread_counters.sv \
    ni_tile_tracking_table.sv ni_tile.sv
ACQUIRE_WAIT_BENCH := model/ni_ref_pkg.sv tb/ni_tile_tb.sv

.PHONY: acquire-wait acquire-wait-bad

# copies
# acquire_wait: release 1.5's request port, which leaves a waiting acquire out of the ready bits.
# store_corner: release 1.5's corner, which holds every store head until its tail is in.
# pair_mark: a packetizer that does not count a credit pulse seen in the head's own cycle, so some
# heads with a credit left after them go out unpaired.
$(ACQUIRE_WAIT_DIR)/rtl-%/.done: $(wildcard rtl/*.sv) tests/cases/release_1_5_%.patch
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r rtl $(@D)/
	patch -s -N -p1 -d $(@D) < tests/cases/release_1_5_$*.patch || \
	    { echo "copy $*: the patch did not apply"; exit 1; }
	touch $@

$(ACQUIRE_WAIT_DIR)/rtl-pair_mark/.done: $(wildcard rtl/*.sv)
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r rtl $(@D)/
	sed -i -e "s/ || (credits != '0 && credit_seen)//" $(@D)/rtl/ni_tile_packetizer.sv
	! cmp -s rtl/ni_tile_packetizer.sv $(@D)/rtl/ni_tile_packetizer.sv || \
	    { echo "copy pair_mark: the edit did not change the packetizer"; exit 1; }
	touch $@

# bench
# Each run is +test= with its plusargs joined by commas.
ACQUIRE_WAIT_RUNS := acquire_wait,+seed=1 acquire_wait,+seed=2,+latency=32 \
    acquire_wait,+seed=3,+drain_interval=5 throughput random,+seed=1
ACQUIRE_WAIT_VERILATOR := verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --cc --main --exe --build -j 2 \
    --top-module ni_tile_tb -o bench --x-initial unique --x-assign unique

# $(call acquire_wait_build,RTL folder,build folder)
define acquire_wait_build
rm -rf $(2)
mkdir -p $(2)
$(ACQUIRE_WAIT_VERILATOR) --Mdir $(2)/obj $(addprefix $(1)/,$(ACQUIRE_WAIT_FILES)) $(ACQUIRE_WAIT_BENCH) \
    > $(2)/build.log 2>&1 || { tail -20 $(2)/build.log; exit 1; }
endef

# A run passes on BENCH PASS as its last line, with no failure of the bench, the model or the
# simulator. $(call acquire_wait_runs,build folder,runs) sets status to the number of failed runs.
define acquire_wait_runs
status=0; \
for run in $(2); do \
    args="+test=$$(echo $$run | tr ',' ' ')"; \
    log=$(1)/$$(echo $$run | tr ',+=' '-__').log; \
    timeout 60 $(1)/obj/bench $$args > $$log 2>&1; \
    if [ "$$(grep -v '^- ' $$log | tail -1)" = "BENCH PASS" ] \
        && ! grep -q -E 'BENCH FAIL|BENCH ERROR|REF FAIL|%Error|Assertion failed' $$log; then \
        echo "$$args: PASS"; \
    else \
        echo "$$args: FAIL (log $$log)"; status=$$((status + 1)); \
    fi; \
    grep -E '^FIGURE|^acquire wait: longest|^paired heads' $$log | sed 's/^/    /'; \
    grep -E 'BENCH ERROR' $$log | head -2 | sed 's/^/    /'; \
done
endef

acquire-wait:
	$(call acquire_wait_build,rtl,$(ACQUIRE_WAIT_DIR)/bench)
	@$(call acquire_wait_runs,$(ACQUIRE_WAIT_DIR)/bench,$(ACQUIRE_WAIT_RUNS)); exit $$status

# Each copy must fail the runs that aim at its fault, and for the reason it was made for: the
# request port of release 1.5 leaves an acquire unsent for 3,000 cycles in every acquire_wait
# run, the corner of release 1.5 takes stores at 0.400 per cycle in the throughput run, and the
# pair_mark copy leaves a store head unpaired in the random run.
ACQUIRE_WAIT_BAD := acquire_wait:acquire_wait,+seed=1 acquire_wait:acquire_wait,+seed=2,+latency=32 \
    acquire_wait:acquire_wait,+seed=3,+drain_interval=5 store_corner:throughput pair_mark:random,+seed=1

acquire-wait-bad: $(ACQUIRE_WAIT_DIR)/rtl-acquire_wait/.done $(ACQUIRE_WAIT_DIR)/rtl-store_corner/.done \
    $(ACQUIRE_WAIT_DIR)/rtl-pair_mark/.done
	$(call acquire_wait_build,$(ACQUIRE_WAIT_DIR)/rtl-acquire_wait/rtl,$(ACQUIRE_WAIT_DIR)/bench-acquire_wait)
	$(call acquire_wait_build,$(ACQUIRE_WAIT_DIR)/rtl-store_corner/rtl,$(ACQUIRE_WAIT_DIR)/bench-store_corner)
	$(call acquire_wait_build,$(ACQUIRE_WAIT_DIR)/rtl-pair_mark/rtl,$(ACQUIRE_WAIT_DIR)/bench-pair_mark)
	@missed=0; \
	for item in $(ACQUIRE_WAIT_BAD); do \
	    copy=$${item%%:*}; run=$${item#*:}; \
	    case $$copy in \
	        acquire_wait) reason='not sent within 3000 cycles' ;; \
	        store_corner) reason='FIGURE store_req_per_cycle 0.400' ;; \
	        pair_mark) reason='marked paired 0, expected 1' ;; \
	    esac; \
	    echo "copy $$copy:"; \
	    $(call acquire_wait_runs,$(ACQUIRE_WAIT_DIR)/bench-$$copy,$$run); \
	    log=$(ACQUIRE_WAIT_DIR)/bench-$$copy/$$(echo $$run | tr ',+=' '-__').log; \
	    if [ $$status -ne 1 ]; then \
	        echo "copy $$copy passed $$run, which must fail"; missed=1; \
	    elif ! grep -q "$$reason" $$log; then \
	        echo "copy $$copy failed $$run without '$$reason'"; missed=1; \
	    fi; \
	done; \
	if [ $$missed -ne 0 ]; then echo "acquire-wait-bad: a copy passed or failed for another reason"; exit 1; fi; \
	echo "acquire-wait-bad: every copy fails as expected"
