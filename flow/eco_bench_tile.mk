# Release 1.2: the tile's ECO bench against the patched RTL, release 1.1's RTL and two mutants

ECO_BENCH_DIR := build/eco-bench-tile
ECO_BENCH_CHECKS := design,bench,coverage,mutants
ECO_BENCH_OLD := $(ECO_BENCH_DIR)/release-1.1
ECO_BENCH_TAILS := $(ECO_BENCH_DIR)/tails
ECO_BENCH_PROOF := $(ECO_BENCH_DIR)/head-free
ECO_BENCH_VERILATOR := verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --x-initial unique --x-assign unique -j 4 --top-module ni_tile_eco_tb -o bench
ECO_BENCH_RTL := ni_pkg.sv ni_clock_gate.sv ni_tile_depacketizer.sv ni_tile_packetizer.sv \
    ni_tile_request_port.sv ni_tile_response.sv ni_tile_thread_counters.sv ni_tile_tracking_table.sv ni_tile.sv

.PHONY: eco-bench-tile eco-bench-tile-release-1.1 eco-bench-tile-tails eco-bench-tile-head-free

eco-bench-tile: eco-sources
	signoff run signoff/ni_tile_eco.toml --only $(ECO_BENCH_CHECKS) -j 4 --out $(ECO_BENCH_DIR)/eco

# Release 1.1's RTL and benches with only the test patch, read by copies of the ECO's configuration
# and design JSON. The target passes only when sign-off fails and the bench names a next_tag field.
eco-bench-tile-release-1.1:
	rm -rf $(ECO_BENCH_OLD)
	mkdir -p $(ECO_BENCH_OLD)/src
	git archive 8e8b3c3 rtl tb | tar -x -C $(ECO_BENCH_OLD)/src
	patch -d $(ECO_BENCH_OLD)/src -p1 --fuzz=0 --batch --no-backup-if-mismatch < eco/tests.patch
	sed 's#build/eco/src/#$(ECO_BENCH_OLD)/src/#g' designs/ni_tile_eco.json > $(ECO_BENCH_OLD)/ni_tile_eco.json
	sed 's#build/eco/src/#$(ECO_BENCH_OLD)/src/#g' signoff/ni_tile_eco.benches.toml > $(ECO_BENCH_OLD)/ni_tile_eco.benches.toml
	sed -e 's#signoff/ni_tile_eco.benches.toml#$(ECO_BENCH_OLD)/ni_tile_eco.benches.toml#' \
	    -e 's#designs/ni_tile_eco.json#$(ECO_BENCH_OLD)/ni_tile_eco.json#' \
	    signoff/ni_tile_eco.toml > $(ECO_BENCH_OLD)/ni_tile_eco.toml
	! signoff run $(ECO_BENCH_OLD)/ni_tile_eco.toml --only $(ECO_BENCH_CHECKS) -j 4 --out $(ECO_BENCH_OLD)/out \
	    > $(ECO_BENCH_OLD)/signoff.log 2>&1
	grep -E "^(PASS|FAIL|ERROR) |^SIGNOFF" $(ECO_BENCH_OLD)/signoff.log
	grep -rl "next_tag\[[0-9]*\] = [0-9]* after a reset" $(ECO_BENCH_OLD)/out | head -5 | grep .

# Mutant tile 15 of release 1.1's draw, by hand: one list tail's gate keeps its enable without the
# reset term. The flattened RTL of sign-off's mutant runs gives that register no name, so only the
# hierarchical build can read it. Each thread's copy must fail on its tail, and the patched RTL
# must pass.
eco-bench-tile-tails: eco-sources
	rm -rf $(ECO_BENCH_TAILS)
	mkdir -p $(ECO_BENCH_TAILS)
	sed -n 's/^ *"\(+test=[^"]*\)",*$$/\1/p' signoff/ni_tile_eco.benches.toml > $(ECO_BENCH_TAILS)/runs.txt
	set -e; for thread in none 0 1 2 3 4 5 6 7; do \
	    mkdir -p $(ECO_BENCH_TAILS)/$$thread; \
	    cp build/eco/src/rtl/*.sv $(ECO_BENCH_TAILS)/$$thread/; \
	    if [ $$thread != none ]; then \
	        sed -i "s/\.enable      (append_here || !rst_n),/.enable      (append_here || (!rst_n \&\& t != $$thread)),/" \
	            $(ECO_BENCH_TAILS)/$$thread/ni_tile_tracking_table.sv; \
	        grep -q "t != $$thread" $(ECO_BENCH_TAILS)/$$thread/ni_tile_tracking_table.sv; \
	    fi; \
	    $(ECO_BENCH_VERILATOR) --Mdir $(ECO_BENCH_TAILS)/$$thread/obj \
	        $(addprefix $(ECO_BENCH_TAILS)/$$thread/,$(ECO_BENCH_RTL)) build/eco/src/tb/ni_tile_eco_tb.sv \
	        > $(ECO_BENCH_TAILS)/$$thread/build.log 2>&1; \
	done
	status=0; for thread in none 0 1 2 3 4 5 6 7; do \
	    failed=0; number=0; \
	    while read -r run; do \
	        number=$$((number + 1)); \
	        $(ECO_BENCH_TAILS)/$$thread/obj/bench $$run +period_ns=0.943 > $(ECO_BENCH_TAILS)/$$thread/run$$number.log 2>&1 || true; \
	        grep -q "^BENCH PASS" $(ECO_BENCH_TAILS)/$$thread/run$$number.log || failed=$$((failed + 1)); \
	    done < $(ECO_BENCH_TAILS)/runs.txt; \
	    named=$$(cat $(ECO_BENCH_TAILS)/$$thread/run*.log | grep -c "list tail of thread $$thread = " || true); \
	    echo "tail reset removed in thread $$thread: $$failed of $$number runs fail, $$named errors name the tail"; \
	    if [ $$thread = none ]; then [ $$failed = 0 ] || status=1; \
	    else [ $$failed != 0 ] && [ $$named != 0 ] || status=1; fi; \
	done; exit $$status

# Mutant tile 95 of release 1.1's draw: head_free stuck at 1 in answered_now. The proof matches
# every register and output of the depacketizer with and without the mutant, apart from the three
# wires that it changes, by induction from any state in which the registers agree. A copy with
# head_match stuck at 1 there must fail the same proof.
eco-bench-tile-head-free: eco-sources
	rm -rf $(ECO_BENCH_PROOF)
	mkdir -p $(ECO_BENCH_PROOF)
	printf "answered_now\nwaiting\nmatch\n" > $(ECO_BENCH_PROOF)/changed_wires.txt
	sed 's/^module ni_tile_depacketizer/module gold/' build/eco/src/rtl/ni_tile_depacketizer.sv > $(ECO_BENCH_PROOF)/gold.sv
	sed -e 's/^module ni_tile_depacketizer/module gate/' \
	    -e 's/= head_valid && head_free && head_match && head_tag == incoming.tag;/= head_valid \&\& 1'"'"'b1 \&\& head_match \&\& head_tag == incoming.tag;/' \
	    build/eco/src/rtl/ni_tile_depacketizer.sv > $(ECO_BENCH_PROOF)/mutant.sv
	sed -e 's/^module ni_tile_depacketizer/module gate/' \
	    -e 's/= head_valid && head_free && head_match && head_tag == incoming.tag;/= head_valid \&\& head_free \&\& 1'"'"'b1 \&\& head_tag == incoming.tag;/' \
	    build/eco/src/rtl/ni_tile_depacketizer.sv > $(ECO_BENCH_PROOF)/broken.sv
	! cmp -s $(ECO_BENCH_PROOF)/gold.sv $(ECO_BENCH_PROOF)/mutant.sv
	! cmp -s $(ECO_BENCH_PROOF)/gold.sv $(ECO_BENCH_PROOF)/broken.sv
	for gate in mutant broken; do \
	    yosys -q -l $(ECO_BENCH_PROOF)/$$gate.log -p " \
	        read_slang --top gold --ignore-assertions build/eco/src/rtl/ni_pkg.sv build/eco/src/rtl/ni_clock_gate.sv $(ECO_BENCH_PROOF)/gold.sv; \
	        proc; flatten; async2sync; design -stash gold; \
	        read_slang --top gate --ignore-assertions build/eco/src/rtl/ni_pkg.sv build/eco/src/rtl/ni_clock_gate.sv $(ECO_BENCH_PROOF)/$$gate.sv; \
	        proc; flatten; async2sync; design -stash gate; \
	        design -copy-from gold -as gold gold; design -copy-from gate -as gate gate; \
	        equiv_make -blacklist $(ECO_BENCH_PROOF)/changed_wires.txt gold gate equiv; hierarchy -top equiv; \
	        equiv_simple -seq 2; equiv_induct -seq 2; equiv_status -assert" > /dev/null 2>&1; \
	    echo $$? > $(ECO_BENCH_PROOF)/$$gate.status; \
	    grep -E "are proven and|unproven \\$$equiv " $(ECO_BENCH_PROOF)/$$gate.log | sed "s/^/$$gate: /"; \
	done
	grep -qx 0 $(ECO_BENCH_PROOF)/mutant.status
	! grep -qx 0 $(ECO_BENCH_PROOF)/broken.status
