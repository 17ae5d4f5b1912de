# Virus activity of the routed netlists in Poppy, for the virus-activity target of flow/ir.mk

ACTIVITY_TIMEOUT ?= 3600
ACTIVITY_THREADS ?= 4

# The kit's cell models carry timing checks that have no annotation here. Every flop starts from a
# seeded random state, as in silicon, because one that the virus never writes would otherwise stay
# unknown and hide the toggles of the logic behind it.
# The time scale is overridden to 100 fs everywhere, because the cell models' 10 ps precision
# would round the benches' half periods and run the clock at 940 ps. --activity-from counts
# ticks, so the window's start in ps is multiplied by ten.
ACTIVITY_SEED ?= 1
ACTIVITY_SIM = timeout $(ACTIVITY_TIMEOUT) poppy sim --timescale-override 1ns/100fs --threads $(ACTIVITY_THREADS) \
	-nospecify -initreg random:$(ACTIVITY_SEED)

# $(call activity_run,FILE_LIST,WRAPPER,SCOPE,FROM_PS,CYCLES,SAIF,LOG)
# SAIF of SCOPE from FROM_PS until the wrapper ends the run. A run passes only with exit 0,
# the wrapper's PASS line and a file written. The simulator writes the file even when the
# wrapper stops on a bad window, so a failed run deletes it.
activity_run = rm -f $(6); \
	$(ACTIVITY_SIM) -f $(1) --top $(2) --activity $(6) --activity-scope $(2).$(3) --activity-from $$(( $(4) * 10 )) \
	    +test=virus +window_from_ps=$(4) +window_cycles=$(5) > $(7) 2>&1; status=$$?; \
	grep -E "^activity|BENCH|rror" $(7); \
	test $$status -eq 0 && grep -q "^activity: PASS" $(7) && test -s $(6) || { rm -f $(6); exit 1; }
