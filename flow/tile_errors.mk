# TILE_ERRORS with eight store errors in one clk cycle: the counter's bench on the RTL, and on
# faulty copies of the counter that it must fail

TILE_ERRORS_DIR := build/tile_errors
TILE_ERRORS_RTL ?= rtl
TILE_ERRORS_FILES := ni_pkg.sv ni_clock_gate.sv ni_clock_divider.sv ni_reset_register.sv \
    ni_top_config.sv
TILE_ERRORS_BENCH := tests/ni_top_tile_errors_tb.sv
TILE_ERRORS_SEEDS := 1 2 3

.PHONY: tile-errors tile-errors-bench tile-errors-bad

tile-errors: tile-errors-bench tile-errors-bad

# copies
# seven: the cycle's count in three bits, so eight pulses add nothing. dropped: tile 7's input
# left out of the count. pending: the clk side's sum in four bits, so sixteen in one cfg_clk
# period add nothing. phase: the clk side's sum restarted in the wrong cycle. wrap: the counter
# wraps at 0xFFFF instead of holding it. strobe: a write without strobes clears it too.
TILE_ERRORS_COPIES := seven dropped pending phase wrap strobe

seven_EDIT := s/logic \[3:0\]       tile_error_count;/logic [2:0]       tile_error_count;/
dropped_EDIT := s/for (int i = 0; i < TILES; i++) begin/for (int i = 0; i < TILES - 1; i++) begin/
pending_EDIT := s/logic \[4:0\]       tile_pending;/logic [3:0]       tile_pending;/
phase_EDIT := s/tile_pending <= (cfg_phase ? 5'd0 : tile_pending)/tile_pending <= (!cfg_phase ? 5'd0 : tile_pending)/
wrap_EDIT := s/tile_errors <= tile_sum\[16\] ? 16'hFFFF : tile_sum\[15:0\];/tile_errors <= tile_sum[15:0];/
strobe_EDIT := s/assign write_any = write_now \& (write_strobe != 4'b0000);/assign write_any = write_now;/

# A copy counts only when its edit changed the counter's file.
$(TILE_ERRORS_DIR)/rtl-%/.bad: $(addprefix $(TILE_ERRORS_RTL)/,$(TILE_ERRORS_FILES))
	rm -rf $(@D)
	mkdir -p $(@D)
	cp $(addprefix $(TILE_ERRORS_RTL)/,$(TILE_ERRORS_FILES)) $(@D)/
	sed -i -e "$($*_EDIT)" $(@D)/ni_top_config.sv
	! cmp -s $(TILE_ERRORS_RTL)/ni_top_config.sv $(@D)/ni_top_config.sv || \
	    { echo "copy $*: the edit did not apply"; exit 1; }
	touch $@

# bench
TILE_ERRORS_VERILATOR := verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --cc --main --exe --build -j 2 \
    --top-module ni_top_tile_errors_tb -o bench --x-initial unique --x-assign unique

# $(call tile_errors_build,RTL folder,build folder)
define tile_errors_build
rm -rf $(2)
mkdir -p $(2)
$(TILE_ERRORS_VERILATOR) --Mdir $(2)/obj $(addprefix $(1)/,$(TILE_ERRORS_FILES)) \
    $(TILE_ERRORS_BENCH) > $(2)/build.log 2>&1 || { tail -20 $(2)/build.log; exit 1; }
endef

# A run passes on BENCH PASS as its last line, and fails as a bench run on BENCH FAIL as its last
# line. Anything else (a crash, a time-out, an error of the simulator) is neither.
# $(call tile_errors_runs,build folder,seeds) sets passed, failed and broken to their counts.
define tile_errors_runs
passed=0; failed=0; broken=0; \
for seed in $(2); do \
    log=$(1)/seed_$$seed.log; \
    timeout 300 $(1)/obj/bench +seed=$$seed > $$log 2>&1; status=$$?; \
    last=$$(grep -v '^- ' $$log | tail -1); \
    if [ $$status -ne 0 ] || grep -q -E '%Error|Assertion failed' $$log; then \
        echo "$(1) seed $$seed: broken (exit $$status, log $$log)"; broken=$$((broken + 1)); \
    elif [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
        echo "$(1) seed $$seed: PASS"; passed=$$((passed + 1)); \
    elif echo "$$last" | grep -q '^BENCH FAIL: [0-9]* errors$$'; then \
        echo "$(1) seed $$seed: FAIL (log $$log)"; failed=$$((failed + 1)); \
    else \
        echo "$(1) seed $$seed: broken (no verdict, log $$log)"; broken=$$((broken + 1)); \
    fi; \
    { grep -m 2 '^BENCH FAIL cycle' $$log; grep -E '^(test |cycles with|cfg_clk edges)' $$log; } | \
        sed 's/^/    /'; \
done
endef

tile-errors-bench:
	$(call tile_errors_build,$(TILE_ERRORS_RTL),$(TILE_ERRORS_DIR)/bench)
	@$(call tile_errors_runs,$(TILE_ERRORS_DIR)/bench,$(TILE_ERRORS_SEEDS)); \
	if [ $$passed -ne $(words $(TILE_ERRORS_SEEDS)) ]; then \
	    echo "tile-errors-bench: the RTL did not pass every run"; exit 1; \
	fi; \
	echo "tile-errors-bench: the RTL passes every run"

$(TILE_ERRORS_DIR)/bench-%/obj/bench: $(TILE_ERRORS_DIR)/rtl-%/.bad $(TILE_ERRORS_BENCH)
	$(call tile_errors_build,$(TILE_ERRORS_DIR)/rtl-$*,$(TILE_ERRORS_DIR)/bench-$*)

# Every copy must fail the bench's first seed as a bench run.
tile-errors-bad: $(foreach c,$(TILE_ERRORS_COPIES),$(TILE_ERRORS_DIR)/bench-$(c)/obj/bench)
	@missed=0; \
	for copy in $(TILE_ERRORS_COPIES); do \
	    $(call tile_errors_runs,$(TILE_ERRORS_DIR)/bench-$$copy,1); \
	    [ $$failed -eq 1 ] || { echo "copy $$copy: not failed by the bench"; missed=1; }; \
	done; \
	if [ $$missed -ne 0 ]; then echo "tile-errors-bad: a copy was not failed"; exit 1; fi; \
	echo "tile-errors-bad: every copy fails as it must"
