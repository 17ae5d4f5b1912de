# The tracking entry held back for release grants: the tile bench of the full table and the proofs
# that no load, store or acquire takes that entry, on the RTL (which holds the fix since release
# 1.5), on a copy without the fix and on copies of the fix with a weakened free-entry test

ENTRY31_DIR := build/entry31
ENTRY31_RTL ?= rtl
ENTRY31_FILES := ni_pkg.sv ni_clock_gate.sv ni_tile_depacketizer.sv ni_tile_packetizer.sv \
    ni_tile_request_port.sv ni_tile_response.sv ni_tile_thread_counters.sv \
    ni_tile_tracking_table.sv ni_tile.sv
ENTRY31_FIX := formal/entry31/ready_counts_grant.patch
ENTRY31_SBY := formal/entry31/ni_tile_entry31.sby

.PHONY: entry31 entry31-bench entry31-bench-bad entry31-proof entry31-search entry31-proof-bad

entry31: entry31-bench entry31-bench-bad entry31-proof entry31-search entry31-proof-bad

# copies
# unfixed: the RTL with the fix taken out, so that the ready bits do not count a grant of the same
# cycle. ready: the fix with ready bits that keep no entry back. acquire: an acquire sent without
# the free-entry test (mutant top 97). Entry 31's load word (mutant top 23) has no copy any more:
# with the fix no load reaches that entry, which the induction's no_load_on_top proves.
ready_BASE := fixed
ready_FILE := ni_tile_request_port.sv
ready_EDIT := s/>= (COUNT_W+1)'(2) + (COUNT_W+1)'(main_valid)/>= (COUNT_W+1)'(1) + (COUNT_W+1)'(main_valid)/

acquire_BASE := fixed
acquire_FILE := ni_tile_request_port.sv
acquire_EDIT := /assign acquire_ok = |acquire_send/{n;s/&& (free_entries >= COUNT_W'(3) + COUNT_W'(any_ready))/\&\& 1'b1/}

# The fix is in the RTL, so the fixed copy is the RTL itself and the unfixed one reverses the patch.
$(ENTRY31_DIR)/rtl-fixed/.done: $(addprefix $(ENTRY31_RTL)/,$(ENTRY31_FILES))
	rm -rf $(@D)
	mkdir -p $(@D)
	cp $(addprefix $(ENTRY31_RTL)/,$(ENTRY31_FILES)) $(@D)/
	touch $@

$(ENTRY31_DIR)/rtl-unfixed/.bad: $(addprefix $(ENTRY31_RTL)/,$(ENTRY31_FILES)) $(ENTRY31_FIX)
	rm -rf $(@D)
	mkdir -p $(@D)/rtl
	cp $(addprefix $(ENTRY31_RTL)/,$(ENTRY31_FILES)) $(@D)/rtl/
	patch -s -R -d $(@D) -p1 < $(ENTRY31_FIX)
	mv $(@D)/rtl/* $(@D)/ && rmdir $(@D)/rtl
	touch $@

$(ENTRY31_DIR)/rtl-base/.done: $(addprefix $(ENTRY31_RTL)/,$(ENTRY31_FILES))
	rm -rf $(@D)
	mkdir -p $(@D)
	cp $(addprefix $(ENTRY31_RTL)/,$(ENTRY31_FILES)) $(@D)/
	touch $@

entry31_base_dir = $(ENTRY31_DIR)/$(if $(filter fixed,$($(1)_BASE)),rtl-fixed,rtl-base)

# A copy counts only when its edit changed the file.
$(ENTRY31_DIR)/rtl-%/.bad: $(ENTRY31_DIR)/rtl-fixed/.done $(ENTRY31_DIR)/rtl-base/.done
	rm -rf $(@D)
	mkdir -p $(@D)
	cp $(call entry31_base_dir,$*)/*.sv $(@D)/
	sed -i -e "$($*_EDIT)" $(@D)/$($*_FILE)
	! cmp -s $(call entry31_base_dir,$*)/$($*_FILE) $(@D)/$($*_FILE) || \
	    { echo "copy $*: the edit did not apply"; exit 1; }
	touch $@

# bench
# The runs of the bench as sign-off would run them, built as its benches are.
ENTRY31_RUNS := edge,1 edge,2,+credit_delay=3 acquire,3 acquire,4,+credit_delay=2 edge,5,+rule=ready_lag
ENTRY31_VERILATOR := verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --cc --main --exe --build -j 2 \
    --top-module ni_tile_entry31_tb -o bench --x-initial unique --x-assign unique

# $(call entry31_build,RTL folder,build folder)
define entry31_build
rm -rf $(2)
mkdir -p $(2)
$(ENTRY31_VERILATOR) --Mdir $(2)/obj $(addprefix $(1)/,$(ENTRY31_FILES)) model/ni_ref_pkg.sv \
    tests/ni_tile_entry31_tb.sv > $(2)/build.log 2>&1 || { tail -20 $(2)/build.log; exit 1; }
endef

# A run passes on BENCH PASS as its last line, with no BENCH FAIL and no error of the simulator.
# $(call entry31_runs,build folder,runs,extra plusargs) sets status to the number of failed runs.
define entry31_runs
status=0; \
for run in $(2); do \
    plusargs=$$(echo "$$run" | awk -F, '{printf "+test=%s +seed=%s", $$1, $$2; for (i = 3; i <= NF; i++) printf " %s", $$i}'); \
    name=$$(echo "$$run $(3)" | tr -d '+' | tr ' ,=' '__-'); \
    timeout 120 $(1)/obj/bench $$plusargs $(3) > $(1)/$$name.log 2>&1; \
    if [ "$$(grep -v '^- ' $(1)/$$name.log | tail -1)" = "BENCH PASS" ] \
        && ! grep -q -E 'BENCH FAIL|%Error|Assertion failed' $(1)/$$name.log; then \
        echo "$$plusargs $(3): PASS"; \
    else \
        echo "$$plusargs $(3): FAIL (log $(1)/$$name.log)"; status=$$((status + 1)); \
    fi; \
    grep -E '^(edge test|acquire test)' $(1)/$$name.log | sed 's/^/    /'; \
done
endef

entry31-bench:
	$(call entry31_build,$(ENTRY31_RTL),$(ENTRY31_DIR)/bench)
	@$(call entry31_runs,$(ENTRY31_DIR)/bench,$(ENTRY31_RUNS),); exit $$status

entry31_comma := ,

# Each copy must fail the runs that aim at its fault: the RTL without the fix and the weakened
# ready bits the edge test, the acquire the acquire test.
entry31-bench-bad: $(ENTRY31_DIR)/rtl-unfixed/.bad $(ENTRY31_DIR)/rtl-ready/.bad $(ENTRY31_DIR)/rtl-acquire/.bad
	$(call entry31_build,$(ENTRY31_DIR)/rtl-unfixed,$(ENTRY31_DIR)/bench-unfixed)
	$(call entry31_build,$(ENTRY31_DIR)/rtl-ready,$(ENTRY31_DIR)/bench-ready)
	$(call entry31_build,$(ENTRY31_DIR)/rtl-acquire,$(ENTRY31_DIR)/bench-acquire)
	@missed=0; \
	$(call entry31_runs,$(ENTRY31_DIR)/bench-unfixed,edge$(entry31_comma)1,); [ $$status -eq 1 ] || missed=1; \
	$(call entry31_runs,$(ENTRY31_DIR)/bench-ready,edge$(entry31_comma)1,); [ $$status -eq 1 ] || missed=1; \
	$(call entry31_runs,$(ENTRY31_DIR)/bench-acquire,acquire$(entry31_comma)3,); [ $$status -eq 1 ] || missed=1; \
	if [ $$missed -ne 0 ]; then echo "entry31-bench-bad: a copy passed a run that must fail"; exit 1; fi; \
	echo "entry31-bench-bad: every copy fails as expected"

# proofs
# The tile, the invariant proofs' wrapper and the properties in one netlist, each gated flop
# moved onto an enable.
# $(call entry31_model,RTL folder,run folder,defines)
define entry31_model
rm -rf $(2)
mkdir -p $(2)
yosys -q -l $(2)/model.log -p "read_slang --ignore-assertions --blackboxed-module ni_clock_gate \
    $(addprefix $(1)/,$(ENTRY31_FILES)) formal/invariants/ni_tile_formal_env.sv \
    formal/entry31/ni_tile_entry31_env.sv --top ni_tile_entry31_env; \
    read_slang $(addprefix -D ,$(3)) rtl/ni_pkg.sv formal/entry31/ni_tile_entry31.sv --top ni_tile_entry31; \
    hierarchy -top ni_tile_entry31; proc; flatten; memory; opt_clean; write_json $(2)/netlist.json"
python3 formal/invariants/gated_flops.py $(2)/netlist.json $(2)/model.json ni_tile_entry31
endef

# $(call entry31_sby,run folder,task) leaves the solver's verdict in the task's log
entry31_sby = (cd $(1) && TMPDIR=/tmp timeout 3700 sby -f -d $(2) $(CURDIR)/$(ENTRY31_SBY) $(2) > $(2).log 2>&1)

entry31_summary = grep -E "summary: (Elapsed clock|engine_0|  failed|counterexample)|DONE" $(1) | sed 's/^SBY [0-9:]* \[[^]]*\] //'

# $(call entry31_prove,RTL folder,run folder) passes only on the solver's PASS
define entry31_prove
$(call entry31_model,$(1),$(2),LEMMAS)
$(call entry31_sby,$(2),prove); status=$$?; \
$(call entry31_summary,$(2)/prove.log); \
if [ $$status -ne 0 ] || ! grep -q "DONE (PASS" $(2)/prove.log; then \
    echo "$(2): FAIL (exit $$status, log $(2)/prove.log)"; exit 1; \
fi; \
echo "$(2): proved"
endef

# The induction on the RTL, which holds the fix.
entry31-proof:
	$(call entry31_prove,$(ENTRY31_RTL),$(ENTRY31_DIR)/proof)

# The search from reset after a scripted fill.
# $(call entry31_search,RTL folder,run folder,verdict that passes)
define entry31_search
$(call entry31_model,$(1),$(2),GUIDED)
$(call entry31_sby,$(2),guided); status=$$?; \
$(call entry31_summary,$(2)/guided.log); \
if ! grep -q "DONE ($(3)" $(2)/guided.log; then \
    echo "$(2): the search did not return $(3) (exit $$status, log $(2)/guided.log)"; exit 1; \
fi; \
echo "$(2): the search returned $(3) as it must"
endef

# The RTL must show no violation within the search's depth (48 steps).
entry31-search:
	$(call entry31_search,$(ENTRY31_RTL),$(ENTRY31_DIR)/search,PASS)

# The same search to 60 steps, for the record only: it passes only if the solver finishes, and
# prints the last step that it reached.
.PHONY: entry31-search-deep
entry31-search-deep:
	$(call entry31_model,$(ENTRY31_RTL),$(ENTRY31_DIR)/search-deep,GUIDED)
	$(call entry31_sby,$(ENTRY31_DIR)/search-deep,deep); status=$$?; \
	$(call entry31_summary,$(ENTRY31_DIR)/search-deep/deep.log); \
	grep "Checking assertions in step" $(ENTRY31_DIR)/search-deep/deep.log | tail -1; \
	grep -q "DONE (PASS" $(ENTRY31_DIR)/search-deep/deep.log

# On each faulty copy the search must return a trace from reset and the induction must not pass.
ENTRY31_BAD_COPIES := unfixed ready acquire
entry31-proof-bad: $(foreach c,$(ENTRY31_BAD_COPIES),$(ENTRY31_DIR)/rtl-$(c)/.bad)
	@missed=0; \
	for copy in $(ENTRY31_BAD_COPIES); do \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) entry31-search-bad-$$copy || missed=1; \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) entry31-induction-bad-$$copy || missed=1; \
	done; \
	exit $$missed

entry31-search-bad-%: $(ENTRY31_DIR)/rtl-%/.bad
	$(call entry31_search,$(ENTRY31_DIR)/rtl-$*,$(ENTRY31_DIR)/search-$*,FAIL)

# The induction on a faulty copy must end without PASS, with a verdict: FAIL or UNKNOWN, or a
# failed assertion in the induction step, which the solver reports before it writes the trace.
entry31-induction-bad-%: $(ENTRY31_DIR)/rtl-%/.bad
	$(call entry31_model,$(ENTRY31_DIR)/rtl-$*,$(ENTRY31_DIR)/proof-$*,LEMMAS)
	$(call entry31_sby,$(ENTRY31_DIR)/proof-$*,prove); status=$$?; \
	$(call entry31_summary,$(ENTRY31_DIR)/proof-$*/prove.log); \
	if grep -q "DONE (PASS" $(ENTRY31_DIR)/proof-$*/prove.log; then \
	    echo "$(ENTRY31_DIR)/proof-$*: the induction passed on a faulty copy"; exit 1; \
	fi; \
	if ! grep -q "DONE (FAIL\|DONE (UNKNOWN" $(ENTRY31_DIR)/proof-$*/prove.log \
	    && ! { grep -q "summary: counterexample trace \[induction\]" $(ENTRY31_DIR)/proof-$*/prove.log \
	           && grep -q "summary:   failed assertion" $(ENTRY31_DIR)/proof-$*/prove.log; }; then \
	    echo "$(ENTRY31_DIR)/proof-$*: the induction gave no verdict (exit $$status)"; exit 1; \
	fi; \
	echo "$(ENTRY31_DIR)/proof-$*: the induction does not pass, as it must"
