# Invariant proofs of the tile behind two surviving mutants of the top, and the same proofs on RTL
# copies without the rule that each rests on

INVARIANTS_DIR := build/formal-inv
INVARIANT_RTL ?= rtl
INVARIANT_FILES := ni_pkg.sv ni_clock_gate.sv ni_tile_depacketizer.sv ni_tile_packetizer.sv \
    ni_tile_request_port.sv ni_tile_response.sv ni_tile_thread_counters.sv \
    ni_tile_tracking_table.sv ni_tile.sv
INVARIANT_THREADS := 0 1 2 3 4 5 6 7
INVARIANT_PROOFS := entries_apart $(addprefix store_count_,$(INVARIANT_THREADS))

.PHONY: invariants invariants-bad

# proofs and their rules
entries_apart_DEFINES := ENTRIES_APART
entries_apart_RULE := grant_reserve
$(foreach t,$(INVARIANT_THREADS),$(eval store_count_$(t)_DEFINES := STORE_THREAD=$(t) LEMMAS_PROVED))
$(foreach t,$(INVARIANT_THREADS),$(eval store_count_$(t)_RULE := ready_reserve))

# A store-count run takes the ten lemmas as proved, so it counts only after the entries_apart run
# has proved them. On a copy both proofs run as one, with the lemmas asserted.
$(addprefix invariant-store_count_,$(INVARIANT_THREADS)): invariant-entries_apart
entries_apart_BAD_DEFINES := $(entries_apart_DEFINES)
$(foreach t,$(INVARIANT_THREADS),$(eval store_count_$(t)_BAD_DEFINES := STORE_THREAD=$(t)))

# A release grant beside a main issue needs two free entries.
grant_reserve_FILE := ni_tile_request_port.sv
grant_reserve_EDIT := s/COUNT_W'(1) + COUNT_W'(main_valid) + COUNT_W'(any_ready))$$/COUNT_W'(1) + COUNT_W'(any_ready))/

# The ready bits keep one entry back.
ready_reserve_FILE := ni_tile_request_port.sv
ready_reserve_EDIT := s/>= (COUNT_W+1)'(2) + (COUNT_W+1)'(main_valid)/>= (COUNT_W+1)'(1) + (COUNT_W+1)'(main_valid)/

# Tile and wrapper into one netlist, each gated flop moved onto an enable
# $(call invariant_model,RTL folder,run folder,defines)
define invariant_model
mkdir -p $(2)
yosys -q -l $(2)/model.log -p "read_slang --ignore-assertions --blackboxed-module ni_clock_gate \
    $(addprefix $(1)/,$(INVARIANT_FILES)) formal/invariants/ni_tile_formal_env.sv --top ni_tile_formal_env; \
    read_slang $(addprefix -D ,$(3)) rtl/ni_pkg.sv formal/invariants/ni_tile_invariants.sv --top ni_tile_invariants; \
    hierarchy -top ni_tile_invariants; proc; flatten; memory; opt_clean; write_json $(2)/netlist.json"
python3 formal/invariants/gated_flops.py $(2)/netlist.json $(2)/model.json ni_tile_invariants
endef

# $(call invariant_sby,run folder,task)
invariant_sby = (cd $(1) && rm -rf $(2) && TMPDIR=/tmp timeout 3700 sby -f -d $(2) $(CURDIR)/formal/invariants/ni_tile.sby $(2) > $(2).log 2>&1)

invariant_summary = grep -E "summary: (Elapsed clock|engine_0|  failed)|DONE" $(1) | sed 's/^SBY [0-9:]* \[[^]]*\] //'

# Every proof runs even after one fails, side by side on one core each.
INVARIANT_JOBS ?= 9

invariants:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k -j $(INVARIANT_JOBS) \
	    $(addprefix invariant-,$(INVARIANT_PROOFS))

invariants-bad:
	status=0; \
	for proof in $(INVARIANT_PROOFS); do \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) invariant-bad-$$proof || status=1; \
	done; \
	exit $$status

# A proof passes only on the solver's PASS.
invariant-%:
	$(call invariant_model,$(INVARIANT_RTL),$(INVARIANTS_DIR)/$*,$($*_DEFINES))
	$(call invariant_sby,$(INVARIANTS_DIR)/$*,prove); status=$$?; \
	$(call invariant_summary,$(INVARIANTS_DIR)/$*/prove.log); \
	if [ $$status -ne 0 ] || ! grep -q "DONE (PASS" $(INVARIANTS_DIR)/$*/prove.log; then \
	    echo "$*: FAIL (exit $$status, log $(INVARIANTS_DIR)/$*/prove.log)"; exit 1; \
	fi; \
	echo "$*: proved"

# On the copy the proof passes this target only when the solver returns FAIL for a step of it.
invariant-bad-%:
	rm -rf $(INVARIANTS_DIR)/bad-$*
	mkdir -p $(INVARIANTS_DIR)/bad-$*/rtl
	cp $(addprefix $(INVARIANT_RTL)/,$(INVARIANT_FILES)) $(INVARIANTS_DIR)/bad-$*/rtl/
	sed -i -e "$($($*_RULE)_EDIT)" $(INVARIANTS_DIR)/bad-$*/rtl/$($($*_RULE)_FILE)
	! cmp -s $(INVARIANT_RTL)/$($($*_RULE)_FILE) $(INVARIANTS_DIR)/bad-$*/rtl/$($($*_RULE)_FILE) || \
	    { echo "bad-$*: the edit of $($*_RULE) did not apply"; exit 1; }
	$(call invariant_model,$(INVARIANTS_DIR)/bad-$*/rtl,$(INVARIANTS_DIR)/bad-$*,$($*_BAD_DEFINES))
	$(call invariant_sby,$(INVARIANTS_DIR)/bad-$*,bad); status=$$?; \
	$(call invariant_summary,$(INVARIANTS_DIR)/bad-$*/bad.log); \
	if [ $$status -eq 0 ] || ! grep -q "returned FAIL for" $(INVARIANTS_DIR)/bad-$*/bad.log; then \
	    echo "bad-$*: FAIL, the proof did not fail without $($*_RULE) (exit $$status)"; exit 1; \
	fi; \
	echo "bad-$*: fails as expected without $($*_RULE)"
