# Workload activity of the routed netlists in Poppy, for the workload-power target of flow/workloads.mk

WORKLOAD_TIMEOUT ?= 1800
WORKLOAD_THREADS ?= 3

# The same simulator settings as the virus activity of flow/ir.mk, so that the virus window here
# gives the same file: no timing checks, and every flop from a seeded random state.
# The cell models' 10 ps precision would otherwise hold for the bench too and round its 471.5 ps
# half period to 470 ps, so the time scale is overridden everywhere to 100 fs and the clock runs
# at 943 ps. --activity-from counts ticks, so the window's start in ps is multiplied by ten.
WORKLOAD_SEED ?= 1
WORKLOAD_SIM = timeout $(WORKLOAD_TIMEOUT) poppy sim --timescale-override 1ns/100fs --threads $(WORKLOAD_THREADS) \
	-nospecify -initreg random:$(WORKLOAD_SEED)

# $(call workload_run,FILE_LIST,TEST,FROM_PS,CYCLES,SAIF,LOG)
# SAIF of the block from FROM_PS until the wrapper ends the run. A run passes only with exit 0,
# the wrapper's PASS line and a file written. The simulator writes the file even when the wrapper
# stops on a bad window, so a failed run deletes it.
workload_run = rm -f $(5); \
	$(WORKLOAD_SIM) -f $(1) --top amethyst_ni_workload_tb --activity $(5) \
	    --activity-scope amethyst_ni_workload_tb.bench.dut --activity-from $$(( $(3) * 10 )) \
	    +test=$(2) +window_from_ps=$(3) +window_cycles=$(4) > $(6) 2>&1; status=$$?; \
	grep -E "^workload|BENCH|rror" $(6); \
	test $$status -eq 0 && grep -q "^workload: PASS" $(6) && test -s $(5) || { rm -f $(5); exit 1; }
