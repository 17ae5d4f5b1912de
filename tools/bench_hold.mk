# The top bench's reset run in Poppy, as locked and on a copy whose ejection hold ends with its
# percentage. test_reset sets ej_hold_percent back to 0 but drive_ejection draws ej_hold only while
# the percentage is above 0, so a port whose last draw held it never delivers again and the run
# stops with "traffic did not drain". The copy clears ej_hold wherever the percentage returns to 0
# (two added lines) and keeps the bench's random draws and its own uses of ej_hold.
HOLD_DIR := build/bench-hold
HOLD_SIM = timeout 1200 poppy sim --timescale 1ns/1ps --threads 2
HOLD_LINE := ej_hold_percent = 0;
HOLD_EDIT := s/^\( *\)ej_hold_percent = 0;$$/\1ej_hold_percent = 0;\n\1ej_hold = \x27{default: 1\x27b0};/

.PHONY: bench-hold bench-hold-checks

$(HOLD_DIR)/amethyst_ni_tb.sv: tb/amethyst_ni_tb.sv tools/bench_hold.mk
	mkdir -p $(HOLD_DIR)
	grep -c -x ' *$(HOLD_LINE)' $< | grep -qx 2 || { echo "bench-hold: the bench does not set the percentage to 0 twice"; exit 1; }
	sed -e '$(HOLD_EDIT)' $< > $@
	diff $< $@ | grep '^[<>]' > $@.diff || true
	grep -c -x "> *ej_hold = '{default: 1'b0};" $@.diff | grep -qx 2 && [ $$(wc -l < $@.diff) -eq 2 ] || \
	    { echo "bench-hold: the copy does not differ by the two added lines"; cat $@.diff; exit 1; }

# $(call hold_list,bench file,list)
define hold_list
{ echo rtl/ni_pkg.sv; ls rtl/*.sv | grep -v '^rtl/ni_pkg.sv$$'; echo model/ni_ref_pkg.sv; \
  echo tb/amethyst_ni_tb_pkg.sv; echo $(1); } > $(2)
endef

# The copy must pass the run and the locked bench must stop with traffic that did not drain, or the
# target fails. The locked bench prints its failure but ends with exit 0 in Poppy.
bench-hold: $(HOLD_DIR)/amethyst_ni_tb.sv
	$(call hold_list,$(HOLD_DIR)/amethyst_ni_tb.sv,$(HOLD_DIR)/copy.f)
	$(call hold_list,tb/amethyst_ni_tb.sv,$(HOLD_DIR)/locked.f)
	$(HOLD_SIM) -f $(HOLD_DIR)/copy.f --top amethyst_ni_tb +test=reset > $(HOLD_DIR)/copy.log 2>&1; \
	copy_status=$$?; \
	$(HOLD_SIM) -f $(HOLD_DIR)/locked.f --top amethyst_ni_tb +test=reset > $(HOLD_DIR)/locked.log 2>&1; \
	locked_status=$$?; \
	grep -E '^test reset|BENCH FAIL' $(HOLD_DIR)/copy.log | head -3 | sed 's/^/    copy: /'; \
	grep -E '^test reset|BENCH FAIL' $(HOLD_DIR)/locked.log | head -3 | sed 's/^/    locked: /'; \
	status=0; \
	if [ $$copy_status -eq 0 ] && grep -q '^test reset:' $(HOLD_DIR)/copy.log && ! grep -q 'BENCH FAIL' $(HOLD_DIR)/copy.log; then \
	    echo "bench-hold: the copy passes +test=reset"; \
	else echo "bench-hold: the copy fails +test=reset (exit $$copy_status)"; status=1; fi; \
	if grep -q 'BENCH FAIL cycle [0-9]*: traffic did not drain' $(HOLD_DIR)/locked.log; then \
	    echo "bench-hold: the locked bench stops with traffic that did not drain"; \
	else echo "bench-hold: the locked bench does not fail as described (exit $$locked_status)"; status=1; fi; \
	exit $$status

# The top's design file with the copy in place of the locked bench, for signoff/amethyst_ni_standin.toml
$(HOLD_DIR)/design.json: design.json $(HOLD_DIR)/amethyst_ni_tb.sv
	python3 -c 'import json, sys; d = json.load(open("design.json")); \
	files = d["bench"]["files"]; assert files.count("tb/amethyst_ni_tb.sv") == 1; \
	d["bench"]["files"] = ["$(HOLD_DIR)/amethyst_ni_tb.sv" if f == "tb/amethyst_ni_tb.sv" else f for f in files]; \
	json.dump(d, open("$@", "w"), indent=2)'

# Sign-off's function checks of the top with the copy, for their figures while the locked bench
# stops. They stand in for the release's bench, coverage and mutants checks and do not replace them.
HOLD_JOBS ?= 8
bench-hold-checks: $(HOLD_DIR)/design.json
	signoff run signoff/amethyst_ni_standin.toml --only lock,design,bench,coverage,mutants -j $(HOLD_JOBS) \
	    --out build/signoff/amethyst_ni_standin
