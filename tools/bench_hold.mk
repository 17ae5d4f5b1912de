# The top bench's reset run in Poppy, as locked and on a copy whose ejection hold ends with its
# percentage. test_reset sets ej_hold_percent back to 0 but drive_ejection keeps each port's last
# draw of ej_hold, so a port whose last draw held it never delivers again and the run stops with
# "traffic did not drain". The copy changes that one line and keeps the bench's random draws.
HOLD_DIR := build/bench-hold
HOLD_SIM = timeout 1200 poppy sim --timescale 1ns/1ps --threads 2
HOLD_LINE := if (ej_hold_percent > 0) ej_hold[p] = $$urandom_range(99) < ej_hold_percent;
HOLD_EDIT := s/if (ej_hold_percent > 0) ej_hold\[p\] = \$$urandom_range(99) < ej_hold_percent;/ej_hold[p] = ej_hold_percent > 0 \&\& \$$urandom_range(99) < ej_hold_percent;/

.PHONY: bench-hold

$(HOLD_DIR)/amethyst_ni_tb.sv: tb/amethyst_ni_tb.sv
	mkdir -p $(HOLD_DIR)
	grep -c -F '$(HOLD_LINE)' $< | grep -qx 1 || { echo "bench-hold: the hold line is not in the bench once"; exit 1; }
	sed -e '$(HOLD_EDIT)' $< > $@
	! grep -q -F '$(HOLD_LINE)' $@ || { echo "bench-hold: the edit did not apply"; exit 1; }
	diff $< $@ | grep -c '^[<>]' | grep -qx 2 || { echo "bench-hold: the copy differs in more than one line"; exit 1; }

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
