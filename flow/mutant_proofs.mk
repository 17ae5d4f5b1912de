# Proofs behind the release 1.3 mutant record: a release grant only goes to a thread whose sync
# slot holds a release, on the RTL and on a copy without that rule

MUTANT_PROOFS_DIR := build/mutant-proofs
GRANT_SLOT_SBY := formal/mutants/ni_tile_grant_slot.sby

.PHONY: mutant-proofs mutant-proof-grant-slot mutant-proof-grant-slot-bad

mutant-proofs: mutant-proof-grant-slot mutant-proof-grant-slot-bad

# A proof passes only on the solver's PASS.
mutant-proof-grant-slot:
	mkdir -p $(MUTANT_PROOFS_DIR)
	rm -rf $(MUTANT_PROOFS_DIR)/grant_slot
	TMPDIR=/tmp timeout 900 sby -f -d $(MUTANT_PROOFS_DIR)/grant_slot $(GRANT_SLOT_SBY) \
	    > $(MUTANT_PROOFS_DIR)/grant_slot.log 2>&1; \
	grep -E "summary|DONE" $(MUTANT_PROOFS_DIR)/grant_slot.log | sed 's/^SBY [0-9:]* \[[^]]*\] //'; \
	grep -q "DONE (PASS" $(MUTANT_PROOFS_DIR)/grant_slot.log || \
	    { echo "grant_slot: FAIL (log $(MUTANT_PROOFS_DIR)/grant_slot.log)"; exit 1; }
	@echo "grant_slot: proved"

# The copy grants a thread whose counts are zero whatever its slot holds. This target passes only
# when the solver returns FAIL.
mutant-proof-grant-slot-bad:
	rm -rf $(MUTANT_PROOFS_DIR)/bad-grant_slot
	mkdir -p $(MUTANT_PROOFS_DIR)/bad-grant_slot/rtl
	cp rtl/ni_pkg.sv rtl/ni_clock_gate.sv rtl/ni_tile*.sv $(MUTANT_PROOFS_DIR)/bad-grant_slot/rtl/
	sed -i 's/assign eligible     = release_waiting & loads_clear & stores_clear;/assign eligible     = loads_clear \& stores_clear;/' \
	    $(MUTANT_PROOFS_DIR)/bad-grant_slot/rtl/ni_tile_thread_counters.sv
	! cmp -s rtl/ni_tile_thread_counters.sv $(MUTANT_PROOFS_DIR)/bad-grant_slot/rtl/ni_tile_thread_counters.sv || \
	    { echo "bad-grant_slot: the edit did not apply"; exit 1; }
	sed 's#^rtl/#$(MUTANT_PROOFS_DIR)/bad-grant_slot/rtl/#' $(GRANT_SLOT_SBY) > $(MUTANT_PROOFS_DIR)/bad-grant_slot/bad.sby
	TMPDIR=/tmp timeout 900 sby -f -d $(MUTANT_PROOFS_DIR)/bad-grant_slot/run $(MUTANT_PROOFS_DIR)/bad-grant_slot/bad.sby \
	    > $(MUTANT_PROOFS_DIR)/bad-grant_slot/run.log 2>&1; \
	grep -E "summary|DONE" $(MUTANT_PROOFS_DIR)/bad-grant_slot/run.log | sed 's/^SBY [0-9:]* \[[^]]*\] //'; \
	grep -q "DONE (FAIL" $(MUTANT_PROOFS_DIR)/bad-grant_slot/run.log || \
	    { echo "bad-grant_slot: FAIL, the proof did not fail on the copy"; exit 1; }
	@echo "bad-grant_slot: fails as expected"
