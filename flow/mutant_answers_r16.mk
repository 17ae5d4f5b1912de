# Hand-made mutants of release 1.6's changed lines: each must fail its catching run on a copy of
# the RTL while rtl/ passes the same runs

MUTANT_ANSWERS_R16_DIR := build/mutant_answers_r16
R16_RTL := rtl

.PHONY: mutant-answers-r16 mutant-answers-r16-copies mutant-answers-r16-rtl mutant-answers-r16-patches

mutant-answers-r16: mutant-answers-r16-patches mutant-answers-r16-rtl mutant-answers-r16-copies

# benches
R16_TILE_RTL := ni_pkg.sv ni_clock_gate.sv ni_tile_depacketizer.sv ni_tile_packetizer.sv \
    ni_tile_request_port.sv ni_tile_response.sv ni_tile_thread_counters.sv \
    ni_tile_tracking_table.sv ni_tile.sv

r16_bench_tile_TOP := ni_tile_tb
r16_bench_tile_FILES := model/ni_ref_pkg.sv tb/ni_tile_tb.sv
r16_bench_tile_RTL := $(R16_TILE_RTL)

r16_bench_rate_TOP := amethyst_ni_store_rate_tb
r16_bench_rate_FILES := tests/amethyst_ni_store_rate_tb.sv
r16_bench_rate_RTL := ni_pkg.sv ni_clock_gate.sv ni_clock_divider.sv ni_reset_register.sv \
    $(filter-out ni_pkg.sv ni_clock_gate.sv,$(R16_TILE_RTL)) ni_top_config.sv ni_top_ejection_port.sv \
    ni_top_flit_buffer.sv ni_top_injection_buffer.sv ni_top_injection_port.sv ni_top_link_register.sv \
    ni_top_sync_handler.sv amethyst_ni.sv

# mutants
# Each mutant is tests/cases/NAME.patch. A caught mutant names the bench and run that catch it and
# a message that its log must hold, so that a copy failing for another reason does not count.

# request port
r16_entry_sum_acquire_ok_BENCH := tile
r16_entry_sum_acquire_ok_RUN := +test=acquire_wait +seed=1
r16_entry_sum_acquire_ok_REASON := not sent within 3000 cycles

r16_slot_sum_acquire_ok_BENCH := tile
r16_slot_sum_acquire_ok_RUN := +test=acquire_wait +seed=3 +drain_interval=5
r16_slot_sum_acquire_ok_REASON := not sent within 3000 cycles

r16_entry_sum_zero_BENCH := tile
r16_entry_sum_zero_RUN := +test=acquire_wait +seed=1
r16_entry_sum_zero_REASON := not sent within 3000 cycles

r16_slot_sum_zero_BENCH := tile
r16_slot_sum_zero_RUN := +test=acquire_wait +seed=3 +drain_interval=5
r16_slot_sum_zero_REASON := not sent within 3000 cycles

# packetizer
r16_tail_credit_no_count_BENCH := tile
r16_tail_credit_no_count_RUN := +test=ordering
r16_tail_credit_no_count_REASON := marked paired 0, expected 1

r16_tail_credit_no_seen_BENCH := tile
r16_tail_credit_no_seen_RUN := +test=random +seed=1
r16_tail_credit_no_seen_REASON := marked paired 0, expected 1

r16_tail_credit_no_arrival_BENCH := tile
r16_tail_credit_no_arrival_RUN := +test=random +seed=1
r16_tail_credit_no_arrival_REASON := marked paired 0, expected 1

r16_tail_credit_seen_alone_BENCH := tile
r16_tail_credit_seen_alone_RUN := +test=random +seed=1
r16_tail_credit_seen_alone_REASON := marked paired 1, expected 0

r16_paired_any_kind_BENCH := tile
r16_paired_any_kind_RUN := +test=ordering
r16_paired_any_kind_REASON := has unused fields set

r16_paired_queue_only_BENCH := tile
r16_paired_queue_only_RUN := +test=ordering
r16_paired_queue_only_REASON := marked paired 0, expected 1

r16_paired_not_sent_BENCH := tile
r16_paired_not_sent_RUN := +test=ordering
r16_paired_not_sent_REASON := marked paired 0, expected 1

r16_paired_reset_one_BENCH := tile
r16_paired_reset_one_RUN := +test=ordering
r16_paired_reset_one_REASON := without valid, expected

# corner
r16_corner_arriving_inverted_BENCH := rate
r16_corner_arriving_inverted_RUN := +test=stores +seed=1
# Holding every head until its tail is in, as release 1.5's corner did, takes the stores' round trip
# at the tile beyond the 24 cycles of the store run's conditions, which the run reports first; the
# same run counts 1,600 stores in its 4,000 cycles on each tile (0.4000 per cycle).
r16_corner_arriving_inverted_REASON := beyond the 24 of the conditions

r16_corner_waits_ignored_BENCH := rate
r16_corner_waits_ignored_RUN := +test=stalls +seed=1
r16_corner_waits_ignored_REASON := before its tail reached the corner

r16_corner_pop_popped_waits_BENCH := rate
r16_corner_pop_popped_waits_RUN := +test=stalls +seed=1
r16_corner_pop_popped_waits_REASON := no tail in the cycle after its head

r16_corner_idle_head_waits_BENCH := rate
r16_corner_idle_head_waits_RUN := +test=edges +seed=1
r16_corner_idle_head_waits_REASON := 5 cycles after it was taken, expected 4

R16_CAUGHT := r16_entry_sum_acquire_ok r16_slot_sum_acquire_ok r16_entry_sum_zero r16_slot_sum_zero \
    r16_tail_credit_no_count r16_tail_credit_no_seen r16_tail_credit_no_arrival r16_tail_credit_seen_alone \
    r16_paired_any_kind r16_paired_queue_only r16_paired_not_sent r16_paired_reset_one \
    r16_corner_arriving_inverted r16_corner_waits_ignored r16_corner_pop_popped_waits r16_corner_idle_head_waits

# These two change no output of the block. The record of these mutants gives the reasons.
R16_NO_CHANGE := r16_corner_stored_waits r16_corner_waits_reset

R16_BENCHES := $(sort $(foreach m,$(R16_CAUGHT),$($(m)_BENCH)))

# build
# Copies are built without assertions, as sign-off's mutants are, and rtl/ with them. The C++ is
# compiled at -O0, which takes a tile bench build from about 70 s to 30 s, while no run takes more
# than a few seconds.
R16_VERILATOR := verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --cc --main --exe --build -j 2 -DTILE_LINK_CHECK \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" -o bench --x-initial unique --x-assign unique

# $(call r16_build,bench,RTL folder,build folder,extra options)
define r16_build
rm -rf $(3)
mkdir -p $(3)
$(R16_VERILATOR) $(4) --top-module $(r16_bench_$(1)_TOP) --Mdir $(3)/obj \
    $(addprefix $(2)/,$(r16_bench_$(1)_RTL)) $(r16_bench_$(1)_FILES) > $(3)/build.log 2>&1 \
    || { tail -20 $(3)/build.log; exit 1; }
endef

# A run passes when the bench ends within its time limit with BENCH PASS as its last line and no
# failure of the bench, the model, an assertion or the simulator. $(call r16_run,build folder,
# plusargs) sets passed to 1 or 0, code to the exit code and log to the log file.
define r16_run
log=$(1)/$$(echo "$(2)" | tr -d '+' | tr ' =' '_-').log; \
timeout 120 $(1)/obj/bench $(2) +period_ns=0.943 > $$log 2>&1; code=$$?; \
if [ $$code -ne 124 ] && [ "$$(grep -v '^- ' $$log | tail -1)" = "BENCH PASS" ] \
    && ! grep -q -E 'BENCH FAIL|BENCH ERROR|REF FAIL|%Error|Assertion failed' $$log; then \
    passed=1; \
else \
    passed=0; \
fi
endef

# patches
# Every r16 patch in tests/cases is listed once, as caught or as changing no output.
R16_PATCHES := $(patsubst tests/cases/%.patch,%,$(wildcard tests/cases/r16_*.patch))

mutant-answers-r16-patches: $(foreach m,$(R16_NO_CHANGE),$(MUTANT_ANSWERS_R16_DIR)/$(m)/copy/.done)
	@missing=0; \
	for name in $(R16_CAUGHT) $(R16_NO_CHANGE); do \
	    [ -f tests/cases/$$name.patch ] || { echo "$$name: tests/cases/$$name.patch is missing"; missing=1; }; \
	done; \
	for name in $(R16_PATCHES); do \
	    case " $(R16_CAUGHT) $(R16_NO_CHANGE) " in \
	        *" $$name "*) ;; \
	        *) echo "$$name: the patch is neither caught nor listed as changing no output"; missing=1 ;; \
	    esac; \
	done; \
	for name in $(R16_NO_CHANGE); do \
	    echo "$$name: applies, changes no output (record of release 1.6's mutants)"; \
	done; \
	exit $$missing

# copies
# A copy counts only when its patch applied and changed a file.
$(MUTANT_ANSWERS_R16_DIR)/%/copy/.done: tests/cases/%.patch $(wildcard $(R16_RTL)/*.sv)
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r $(R16_RTL) $(@D)/rtl
	patch -s -N -p1 --no-backup-if-mismatch -d $(@D) < $< || { echo "$*: the patch did not apply"; exit 1; }
	! diff -r -q $(R16_RTL) $(@D)/rtl > /dev/null || { echo "$*: the patch changed nothing"; exit 1; }
	touch $@

.PHONY: $(addprefix mutant-answer-,$(R16_CAUGHT))

$(addprefix mutant-answer-,$(R16_CAUGHT)): mutant-answer-%: $(MUTANT_ANSWERS_R16_DIR)/%/copy/.done
	$(call r16_build,$($*_BENCH),$(MUTANT_ANSWERS_R16_DIR)/$*/copy/rtl,$(MUTANT_ANSWERS_R16_DIR)/$*/bench,--no-assert)
	@$(call r16_run,$(MUTANT_ANSWERS_R16_DIR)/$*/bench,$($*_RUN)); \
	if [ $$passed -eq 1 ]; then \
	    echo "$*: passed $($*_RUN) of the $($*_BENCH) bench, which must fail (log $$log)"; exit 1; \
	fi; \
	if [ $$code -eq 124 ] || ! grep -q -F "$($*_REASON)" $$log; then \
	    echo "$*: failed $($*_RUN) of the $($*_BENCH) bench without '$($*_REASON)' (exit $$code, log $$log)"; exit 1; \
	fi; \
	echo "$*: caught by $($*_RUN) of the $($*_BENCH) bench"; \
	grep -m 1 -F "$($*_REASON)" $$log | cut -c 1-160 | sed 's/^/    /'

mutant-answers-r16-copies: $(addprefix mutant-answer-,$(R16_CAUGHT))

# rtl/ on the same runs
.PHONY: $(addprefix mutant-answers-r16-rtl-,$(R16_BENCHES))

r16_space := $(subst x,,x x)
r16_runs_of = $(sort $(foreach m,$(R16_CAUGHT),$(if $(filter $(1),$($(m)_BENCH)),$(subst $(r16_space),~,$($(m)_RUN)))))

$(addprefix mutant-answers-r16-rtl-,$(R16_BENCHES)): mutant-answers-r16-rtl-%:
	$(call r16_build,$*,$(R16_RTL),$(MUTANT_ANSWERS_R16_DIR)/rtl-$*,)
	@failed=0; \
	for item in $(call r16_runs_of,$*); do \
	    run=$$(echo "$$item" | tr '~' ' '); \
	    $(call r16_run,$(MUTANT_ANSWERS_R16_DIR)/rtl-$*,$$run); \
	    if [ $$passed -eq 1 ]; then echo "$(R16_RTL), $* bench, $$run: PASS"; \
	    else echo "$(R16_RTL), $* bench, $$run: FAIL (log $$log)"; failed=1; fi; \
	done; \
	exit $$failed

mutant-answers-r16-rtl: $(addprefix mutant-answers-r16-rtl-,$(R16_BENCHES))
