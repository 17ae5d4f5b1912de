# Checks from the power review: the tile's idle flit and the payload registers after reset

include tools/review_checks.mk

REVIEW_DIR := build/review-checks
REVIEW_RTL ?= rtl
REVIEW_CHECKS := review-idle-flit review-tile-payload review-top-payload

.PHONY: review-checks review-checks-bad $(REVIEW_CHECKS) $(addsuffix -bad,$(REVIEW_CHECKS))

# RTL of a level in the order of its design JSON, then the benches
# $(call review_files,JSON,RTL folder,LIST,BENCH...)
review_files = python3 -c 'import glob, json, os, sys; \
	files = [f for p in json.load(open(sys.argv[1]))["files"] for f in (sorted(glob.glob(p)) or sys.exit("no file matches " + p))]; \
	print("\n".join([os.path.join(sys.argv[2], os.path.relpath(f, "rtl")) for f in files] + ["+incdir+" + os.path.abspath("checks")] + [os.path.abspath(f) for f in sys.argv[3:]]))' \
	$(1) $(abspath $(2)) $(4) > $(3)

# Every check runs even after one fails.
review-checks:
	status=0; \
	for check in $(REVIEW_CHECKS); do \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || status=1; \
	done; \
	exit $$status

review-checks-bad:
	status=0; \
	for check in $(REVIEW_CHECKS); do \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check-bad || status=1; \
	done; \
	exit $$status

# checks and their benches
review-idle-flit_JSON := designs/ni_tile.json
review-idle-flit_BENCH := ni_tile_idle_flit_tb
review-tile-payload_JSON := designs/ni_tile.json
review-tile-payload_BENCH := ni_tile_payload_x_tb
review-top-payload_JSON := design.json
review-top-payload_BENCH := amethyst_ni_payload_x_tb

# Each broken copy removes one term from one register of the RTL.
# The link register's reset, so that it loads the issue fields during reset.
review-idle-flit_FILE := ni_tile_packetizer.sv
review-idle-flit_EDIT := s/if (!rst_n) link_flit <= '0;/if (1'b0) link_flit <= '0;/
review-idle-flit_MATCH := differ from the idle flit

# The reset term of the load words' gate.
review-tile-payload_FILE := ni_tile_tracking_table.sv
review-tile-payload_EDIT := s/.enable      ((answer_here \&\& answer_load) || !rst_n),/.enable      (answer_here \&\& answer_load),/
review-tile-payload_MATCH := unknown in cycle 1, ni_tile.u_tracking_table.g_entry\[[0-9]*\].load_word

# The reset term of the link register's output gate, which passes its value to the tile.
review-top-payload_FILE := ni_top_link_register.sv
review-top-payload_EDIT := s/.enable      (spare_valid | (offer\[0\] | offer\[1\]) \& can_one | !reset_n),/.enable      (spare_valid | (offer[0] | offer[1]) \& can_one),/
review-top-payload_MATCH := unknown in cycle 1, g_link\[[0-9]\].u_link_register.output_response

$(REVIEW_CHECKS):
	mkdir -p $(REVIEW_DIR)/$@
	$(call review_files,$($@_JSON),$(REVIEW_RTL),$(REVIEW_DIR)/$@/files.f,checks/$($@_BENCH).sv)
	$(call review_run,$(REVIEW_DIR)/$@/files.f,$($@_BENCH),$(REVIEW_DIR)/$@/run.log)

# The copy passes this target only when its check fails with the bench's own FAIL line and names
# the broken register, because the real RTL may already fail a check for another register.
$(addsuffix -bad,$(REVIEW_CHECKS)): %-bad:
	rm -rf $(REVIEW_DIR)/$@
	mkdir -p $(REVIEW_DIR)/$@
	cp -r $(REVIEW_RTL) $(REVIEW_DIR)/$@/rtl
	sed -i -e "$($*_EDIT)" $(REVIEW_DIR)/$@/rtl/$($*_FILE)
	! cmp -s $(REVIEW_RTL)/$($*_FILE) $(REVIEW_DIR)/$@/rtl/$($*_FILE) || \
	    { echo "$@: the edit of $($*_FILE) did not apply"; exit 1; }
	$(call review_files,$($*_JSON),$(REVIEW_DIR)/$@/rtl,$(REVIEW_DIR)/$@/files.f,checks/$($*_BENCH).sv)
	$(call review_run_bad,$(REVIEW_DIR)/$@/files.f,$($*_BENCH),$(REVIEW_DIR)/$@/run.log) && \
	    grep -q "$($*_MATCH)" $(REVIEW_DIR)/$@/run.log || \
	    { echo "$@: FAIL, the check did not fail on the copy without that term"; exit 1; }
	echo "$@: the check fails on the copy, as it must"
