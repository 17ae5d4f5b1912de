# Four-state simulation in Poppy, for the xcheck targets of flow/checks.mk

# Neither -initreg nor --x-initial is given, so every register and latch starts unknown.
XCHECK_SEED ?= 1
XCHECK_TIMEOUT ?= 600
XCHECK_SIM = timeout $(XCHECK_TIMEOUT) poppy sim --seed $(XCHECK_SEED) --timescale 1ns/1ps --threads 4

# The kit's cell models carry timing checks that have no annotation here.
XCHECK_NETLIST_OPTIONS = -nospecify

# $(call xcheck_run,FILE_LIST,BENCH,LOG[,OPTIONS])
# A run passes only with exit 0 and the bench's PASS line, so a crash or a time-out fails.
xcheck_run = $(XCHECK_SIM) -f $(1) --top $(2) $(4) > $(3) 2>&1; status=$$?; cat $(3); \
	test $$status -eq 0 && grep -q "^xcheck .*: PASS" $(3)
