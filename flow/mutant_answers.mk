# Answers to the surviving mutants of release 1.5's draws: each mutation by hand on a copy of the
# RTL, which must fail its catching run while rtl/ passes the same runs, and the proofs behind the
# mutants that change no output

MUTANT_ANSWERS_DIR := build/mutant_answers

.PHONY: mutant-answers mutant-answers-copies mutant-answers-rtl

mutant-answers: mutant-answers-rtl mutant-answers-copies entry31-proof mutant-proof-grant-slot \
    mutant-answers-proofs mutant-answers-proofs-bad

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

answer_bench_pairs_TOP := ni_tile_sync_pairs_tb
answer_bench_pairs_FILES := model/ni_ref_pkg.sv tests/ni_tile_sync_pairs_tb.sv
answer_bench_pairs_RTL := $(TILE_BENCH_RTL)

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

top3_20_FILE := ni_tile_request_port.sv
top3_20_EDIT := s/slot_enables     <= hold_to_slot\[t\] ? hold_be\[t\] : input_be;/slot_enables     <= hold_to_slot[t] ? (t == 4 ? hold_be[t] | 8'h80 : hold_be[t]) : input_be;/
top3_20_BENCH := pairs
top3_20_RUN := +test=pairs +seed=1

tile3_24_FILE := ni_tile_request_port.sv
tile3_24_EDIT := s/assign replay_ok  = (free_entries >= COUNT_W'(3) + COUNT_W'(any_ready))/assign replay_ok  = (free_entries >= ((COUNT_W'(3) + COUNT_W'(any_ready)) \& ~COUNT_W'(1)))/
tile3_24_BENCH := pairs
tile3_24_RUN := +test=replay +seed=1

MUTANT_ANSWERS := top2_6 top2_97 top3_6 top3_20 top3_28 top3_101 top3_106 top3_109 tile3_24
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

# proofs
# Each proof puts the RTL module beside a renamed copy with the mutation and proves by induction
# that every output agrees from a start of zeros, with scan_en held at 0. The lemmas of the pair
# make the induction close in one step.
PROOF_ANSWERS := top3_97 tile_14 tile3_29 top2_93 tile3_5 tile2_6

top3_97_PAIR := tracking_table
top3_97_DEFINES := APPEND
top3_97_PROOF_EDIT := s/if ((main_valid \&\& main_op == OP_LOAD) || !rst_n) begin/if ((main_valid \&\& 1'b1) || !rst_n) begin/

tile_14_PAIR := tracking_table
tile_14_DEFINES := TAIL
tile_14_PROOF_EDIT := s/\.enable      (append_here || !rst_n),/.enable      (t == 6 ? append_here : append_here || !rst_n),/

# The table alone takes any answer, so the proof takes from the tile's invariants that an answer
# names a valid entry that waits for it.
tile3_29_PAIR := tracking_table
tile3_29_DEFINES := HEAD ANSWERS_TO_WAITING
tile3_29_PROOF_EDIT := s/else if (take_entry\[e\]) is_head\[e\] <= 1'b0;/else if (take_entry[e]) is_head[e] <= e == 1;/

# The netlist writes the slot state with the reset first and each step after it, and the mutant
# takes reset_n out of the enable of the step to acquire-out only, so that step wins over reset.
top2_93_PAIR := request_port
top2_93_DEFINES :=
top2_93_PROOF_EDIT := s/^        slot_state\[t\] <= SLOT_EMPTY;/        slot_state[t] <= (t == 4 \&\& slot_state[t] == SLOT_ACQUIRE_WAIT \&\& acquire_go \&\& sync_pick[t]) ? SLOT_ACQUIRE_OUT : SLOT_EMPTY;/

tile3_5_PAIR := response
tile3_5_DEFINES :=
tile3_5_PROOF_EDIT := s/\.enable      (release_valid || |acquire_pending || load_ready || core_rsp_valid || !rst_n),/.enable      (1'b1),/

tile2_6_PAIR := clock_gate
tile2_6_DEFINES :=
tile2_6_PROOF_EDIT := s/enable_latched = enable | test_enable;/enable_latched = enable | 1'b0;/

# Each proof is seen to fail once: a search with the outputs alone asserted must find a trace where
# they differ, on a copy whose list 6 tail never takes an append, on the head mutant with answers
# to any entry, on the slot and response mutants with a one-cycle reset, and on the gate mutant
# with its test pin free.
PROOF_BAD := table_tail tile3_29 top2_93 tile3_5 tile2_6

table_tail_PAIR := tracking_table
table_tail_DEFINES := TAIL
table_tail_BAD_DEFINES := TAIL OUTPUTS_ONLY
table_tail_PROOF_EDIT := s/\.enable      (append_here || !rst_n),/.enable      (t == 6 ? !rst_n : append_here || !rst_n),/
tile3_29_BAD_DEFINES := HEAD OUTPUTS_ONLY
top2_93_BAD_DEFINES := ONE_CYCLE_RESET OUTPUTS_ONLY
tile3_5_BAD_DEFINES := ONE_CYCLE_RESET OUTPUTS_ONLY
tile2_6_BAD_DEFINES := SCAN_SHIFT OUTPUTS_ONLY

tracking_table_MODULE := ni_tile_tracking_table
tracking_table_RTL := ni_tile_tracking_table.sv
request_port_MODULE := ni_tile_request_port
request_port_RTL := ni_tile_request_port.sv
response_MODULE := ni_tile_response
response_RTL := ni_tile_tracking_table.sv ni_tile_response.sv
clock_gate_MODULE := ni_clock_gate
clock_gate_RTL :=

# $(call pair_model,answer,run folder,defines) writes the run folder's model.json and equal.sby.
# Gated flops move onto enables, except in the clock gate's own pair, which keeps its latch.
define pair_model
rm -rf $(2)
mkdir -p $(2)
sed -e "$($(1)_PROOF_EDIT)" -e 's/^module $($($(1)_PAIR)_MODULE)\b/module $($($(1)_PAIR)_MODULE)_mutant/' \
    rtl/$($($(1)_PAIR)_MODULE).sv > $(2)/mutant.sv
! cmp -s rtl/$($($(1)_PAIR)_MODULE).sv $(2)/mutant.sv || { echo "$(1): the edit did not apply"; exit 1; }
[ $$(diff rtl/$($($(1)_PAIR)_MODULE).sv $(2)/mutant.sv | grep -c '^>') -eq 2 ] \
    || { echo "$(1): the copy differs in more than the module name and one line"; exit 1; }
yosys -q -l $(2)/model.log -p "read_slang --ignore-assertions \
    $(if $(filter clock_gate,$($(1)_PAIR)),,--blackboxed-module ni_clock_gate) \
    rtl/ni_pkg.sv rtl/ni_clock_gate.sv $(addprefix rtl/,$($($(1)_PAIR)_RTL)) $(2)/mutant.sv \
    formal/mutants_r15/$($(1)_PAIR)_pair.sv --top $($(1)_PAIR)_pair; \
    read_slang $(addprefix -D ,$(3)) rtl/ni_pkg.sv formal/mutants_r15/$($(1)_PAIR)_equal.sv --top $($(1)_PAIR)_equal; \
    hierarchy -top $($(1)_PAIR)_equal; proc; flatten; memory; opt_clean; setundef -zero -init; \
    write_json $(2)/$(if $(filter clock_gate,$($(1)_PAIR)),model,netlist).json"
$(if $(filter clock_gate,$($(1)_PAIR)),,python3 formal/invariants/gated_flops.py $(2)/netlist.json $(2)/model.json $($(1)_PAIR)_equal)
sed -e 's/TOP/$($(1)_PAIR)_equal/' -e 's/MULTICLOCK/$(if $(filter clock_gate,$($(1)_PAIR)),on,off)/' \
    formal/mutants_r15/equal.sby > $(2)/equal.sby
endef

# $(call pair_sby,run folder,task) runs one task and prints its summary
define pair_sby
(cd $(1) && TMPDIR=/tmp timeout 300 sby -f -d $(2) equal.sby $(2) > $(2).log 2>&1); \
grep -E "summary: (Elapsed clock|engine_0)|DONE" $(1)/$(2).log | sed 's/^SBY [0-9:]* \[[^]]*\] /    /'
endef

.PHONY: mutant-answers-proofs mutant-answers-proofs-bad
.PHONY: $(addprefix mutant-proof-r15-,$(PROOF_ANSWERS)) $(addprefix mutant-proof-r15-bad-,$(PROOF_BAD))

# A proof passes only on the solver's PASS.
$(addprefix mutant-proof-r15-,$(PROOF_ANSWERS)): mutant-proof-r15-%:
	$(call pair_model,$*,$(MUTANT_ANSWERS_DIR)/proof-$*,$($*_DEFINES))
	@$(call pair_sby,$(MUTANT_ANSWERS_DIR)/proof-$*,prove); \
	grep -q "DONE (PASS" $(MUTANT_ANSWERS_DIR)/proof-$*/prove.log \
	    || { echo "$*: FAIL (log $(MUTANT_ANSWERS_DIR)/proof-$*/prove.log)"; exit 1; }; \
	echo "$*: no output changes"

# A search that must fail passes only on the solver's FAIL with a trace.
$(addprefix mutant-proof-r15-bad-,$(PROOF_BAD)): mutant-proof-r15-bad-%:
	$(call pair_model,$*,$(MUTANT_ANSWERS_DIR)/bad-$*,$(if $(filter undefined,$(origin $*_BAD_DEFINES)),$($*_DEFINES),$($*_BAD_DEFINES)))
	@$(call pair_sby,$(MUTANT_ANSWERS_DIR)/bad-$*,search); \
	grep -q "DONE (FAIL" $(MUTANT_ANSWERS_DIR)/bad-$*/search.log \
	    || { echo "bad-$*: the search found no trace (log $(MUTANT_ANSWERS_DIR)/bad-$*/search.log)"; exit 1; }; \
	echo "bad-$*: the search finds a trace, as it must"

mutant-answers-proofs: $(addprefix mutant-proof-r15-,$(PROOF_ANSWERS))

mutant-answers-proofs-bad: $(addprefix mutant-proof-r15-bad-,$(PROOF_BAD))

# Top 19 of the default draw (bit 5 of thread 4's store count stuck at 0) is answered by the tile's
# store-count proof for that thread, which shows that the bit is never set. It takes about ten
# minutes with the lemmas' proof before it, so it stays out of mutant-answers and CI.
.PHONY: mutant-answers-long
mutant-answers-long: invariant-store_count_4
