# Answers to the surviving mutants of release 1.5's draws: each mutation by hand on a copy of the
# RTL, which must fail its catching run while rtl/ passes the same runs, and the proofs behind the
# mutants that change no output

MUTANT_ANSWERS_DIR := build/mutant_answers

.PHONY: mutant-answers mutant-answers-copies mutant-answers-rtl

mutant-answers: mutant-answers-rtl mutant-answers-copies entry31-proof mutant-proof-grant-slot

# benches
TILE_BENCH_RTL := ni_pkg.sv ni_clock_gate.sv ni_tile_depacketizer.sv ni_tile_packetizer.sv \
    ni_tile_request_port.sv ni_tile_response.sv ni_tile_thread_counters.sv \
    ni_tile_tracking_table.sv ni_tile.sv

answer_bench_tile_TOP := ni_tile_tb
answer_bench_tile_FILES := model/ni_ref_pkg.sv tb/ni_tile_tb.sv
answer_bench_tile_RTL := $(TILE_BENCH_RTL)

answer_bench_fields_TOP := ni_tile_fields_tb
answer_bench_fields_FILES := model/ni_ref_pkg.sv tests/ni_tile_fields_tb.sv
answer_bench_fields_RTL := $(TILE_BENCH_RTL)

answer_bench_entry31_TOP := ni_tile_entry31_tb
answer_bench_entry31_FILES := model/ni_ref_pkg.sv tests/ni_tile_entry31_tb.sv
answer_bench_entry31_RTL := $(TILE_BENCH_RTL)

answer_bench_grant_TOP := ni_tile_grant_cases_tb
answer_bench_grant_FILES := model/ni_ref_pkg.sv tests/ni_tile_grant_cases_tb.sv
answer_bench_grant_RTL := $(TILE_BENCH_RTL)

answer_bench_link_TOP := ni_top_link_register_tb
answer_bench_link_FILES := tests/ni_top_link_register_tb.sv
answer_bench_link_RTL := ni_pkg.sv ni_clock_gate.sv ni_top_link_register.sv

answer_bench_config_TOP := ni_top_config_tb
answer_bench_config_FILES := tests/ni_top_config_tb.sv
answer_bench_config_RTL := ni_pkg.sv ni_clock_gate.sv ni_clock_divider.sv ni_top_config.sv

# mutations
# Each copy carries one survivor as a module edit. A top mutant sits in one tile instance, and
# the tile's module with the same edit is that mutant as the tile benches see it.
top2_6_FILE := ni_tile_request_port.sv
top2_6_EDIT := s/\&\& (free_slots >= 4'd3 + {2'd0, main_slots}/\&\& (free_slots >= 4'd2 + {2'd0, main_slots}/
top2_6_BENCH := grant
top2_6_RUN := +test=queue +seed=3

top2_97_FILE := ni_tile_request_port.sv
top2_97_EDIT := /assign acquire_ok = |acquire_send/{n;s/&& (free_entries >= COUNT_W'(3) + COUNT_W'(any_ready))/\&\& 1'b1/}
top2_97_BENCH := entry31
top2_97_RUN := +test=acquire +seed=3

top3_6_FILE := ni_top_link_register.sv
top3_6_EDIT := s/assign take\[1\] = offer\[1\] \& (can_two | can_one \& (!offer\[0\] | second_first));/assign take[1] = offer[1] \& (can_two | can_one \& 1'b0);/
top3_6_BENCH := link
top3_6_RUN := +seed=1

top3_28_FILE := ni_tile_tracking_table.sv
top3_28_EDIT := s/if (answer_here) waiting\[e\] <= 1'b0;/if (answer_here || e == 11) waiting[e] <= e == 11;/
top3_28_BENCH := fields
top3_28_RUN := +test=stale +seed=4

top3_101_FILE := ni_tile_request_port.sv
top3_101_EDIT := s/hold_to_slot\[t\]    = hold_valid\[t\] \&\& !slot_busy\[t\] \&\& hold_op\[t\]\[1\];/hold_to_slot[t]    = hold_valid[t] \&\& (t == 5 ? slot_busy[t] : !slot_busy[t]) \&\& hold_op[t][1];/
top3_101_BENCH := tile
top3_101_RUN := +test=sync

top3_106_FILE := ni_tile_packetizer.sv
top3_106_EDIT := s/assign skip_queue   = queue_empty \&\& credit_ready;/assign skip_queue   = 1'b0 \&\& credit_ready;/
top3_106_BENCH := tile
top3_106_RUN := +test=sync

top3_109_FILE := ni_top_config.sv
top3_109_EDIT := s/    end else if (write_now) begin/    end else if (write_now || write_word == REG_NODE_MAP0) begin/
top3_109_BENCH := config
top3_109_RUN := +seed=1

MUTANT_ANSWERS := top2_6 top2_97 top3_6 top3_28 top3_101 top3_106 top3_109
MUTANT_ANSWER_BENCHES := $(sort $(foreach a,$(MUTANT_ANSWERS),$($(a)_BENCH)))

# build
# Copies are built without assertions, as sign-off's mutants are, so that only the bench can
# catch them. rtl/ is built with its assertions.
ANSWER_VERILATOR := verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --cc --main --exe --build -j 2 \
    -o bench --x-initial unique --x-assign unique

# $(call answer_build,bench,RTL folder,build folder,extra options)
define answer_build
rm -rf $(3)
mkdir -p $(3)
$(ANSWER_VERILATOR) $(4) --top-module $(answer_bench_$(1)_TOP) --Mdir $(3)/obj \
    $(addprefix $(2)/,$(answer_bench_$(1)_RTL)) $(answer_bench_$(1)_FILES) > $(3)/build.log 2>&1 \
    || { tail -20 $(3)/build.log; exit 1; }
endef

# A run passes on BENCH PASS as its last line, with no failure of the bench, the model, an
# assertion or the simulator. $(call answer_run,build folder,plusargs) sets passed to 1 or 0.
define answer_run
log=$(1)/$$(echo "$(2)" | tr -d '+' | tr ' =' '_-').log; \
timeout 120 $(1)/obj/bench $(2) +period_ns=0.943 > $$log 2>&1; \
if [ "$$(grep -v '^- ' $$log | tail -1)" = "BENCH PASS" ] \
    && ! grep -q -E 'BENCH FAIL|REF FAIL|%Error|Assertion failed' $$log; then \
    passed=1; \
else \
    passed=0; \
fi
endef

# copies
# A copy counts only when its edit changed the file.
$(MUTANT_ANSWERS_DIR)/%/rtl/.done: $(wildcard rtl/*.sv)
	rm -rf $(@D)
	mkdir -p $(@D)
	cp rtl/*.sv $(@D)/
	sed -i -e "$($*_EDIT)" $(@D)/$($*_FILE)
	! cmp -s rtl/$($*_FILE) $(@D)/$($*_FILE) || { echo "copy $*: the edit did not apply"; exit 1; }
	diff rtl/$($*_FILE) $(@D)/$($*_FILE) > $(MUTANT_ANSWERS_DIR)/$*/edit.diff || true
	touch $@

.PHONY: $(addprefix mutant-answer-,$(MUTANT_ANSWERS))

$(addprefix mutant-answer-,$(MUTANT_ANSWERS)): mutant-answer-%: $(MUTANT_ANSWERS_DIR)/%/rtl/.done
	$(call answer_build,$($*_BENCH),$(MUTANT_ANSWERS_DIR)/$*/rtl,$(MUTANT_ANSWERS_DIR)/$*/bench,--no-assert)
	@$(call answer_run,$(MUTANT_ANSWERS_DIR)/$*/bench,$($*_RUN)); \
	if [ $$passed -eq 1 ]; then \
	    echo "$*: passed $($*_RUN) of the $($*_BENCH) bench, which must fail (log $$log)"; exit 1; \
	fi; \
	echo "$*: caught by $($*_RUN) of the $($*_BENCH) bench"; \
	grep -m 2 -E 'BENCH FAIL|REF FAIL' $$log | sed 's/^/    /'

mutant-answers-copies: $(addprefix mutant-answer-,$(MUTANT_ANSWERS))

# rtl/ on the same runs
.PHONY: $(addprefix mutant-answers-rtl-,$(MUTANT_ANSWER_BENCHES))

answer_space := $(subst x,,x x)
answer_runs_of = $(foreach a,$(MUTANT_ANSWERS),$(if $(filter $(1),$($(a)_BENCH)),$(subst $(answer_space),~,$($(a)_RUN))))

$(addprefix mutant-answers-rtl-,$(MUTANT_ANSWER_BENCHES)): mutant-answers-rtl-%:
	$(call answer_build,$*,rtl,$(MUTANT_ANSWERS_DIR)/rtl-$*,)
	@failed=0; \
	for item in $(sort $(call answer_runs_of,$*)); do \
	    run=$$(echo "$$item" | tr '~' ' '); \
	    $(call answer_run,$(MUTANT_ANSWERS_DIR)/rtl-$*,$$run); \
	    if [ $$passed -eq 1 ]; then echo "rtl/, $* bench, $$run: PASS"; \
	    else echo "rtl/, $* bench, $$run: FAIL (log $$log)"; failed=1; fi; \
	done; \
	exit $$failed

mutant-answers-rtl: $(addprefix mutant-answers-rtl-,$(MUTANT_ANSWER_BENCHES))
