# Poppy runs of the power review's checks, for flow/review_checks.mk

# Neither -initreg nor --x-initial is given, so every register starts unknown.
REVIEW_SEED ?= 1
REVIEW_TIMEOUT ?= 600
REVIEW_SIM = timeout $(REVIEW_TIMEOUT) poppy sim --seed $(REVIEW_SEED) --timescale 1ns/1ps --threads 4

# $(call review_run,FILE_LIST,BENCH,LOG)
# A run passes only with exit 0 and the bench's PASS line, so a crash or a time-out fails.
review_run = $(REVIEW_SIM) -f $(1) --top $(2) > $(3) 2>&1; status=$$?; cat $(3); \
	test $$status -eq 0 && grep -q "^review .*: PASS" $(3)

# $(call review_run_bad,FILE_LIST,BENCH,LOG)
# On a broken copy the run must end with a non-zero exit and the bench's own FAIL line. A crash or
# a time-out has no FAIL line, so it does not count as the expected failure.
review_run_bad = $(REVIEW_SIM) -f $(1) --top $(2) > $(3) 2>&1; status=$$?; cat $(3); \
	test $$status -ne 0 && grep -q "review [a-z_ ]*: FAIL" $(3)
