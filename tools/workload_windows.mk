# RTL traces of the top bench's workloads in Poppy, for choosing and checking the windows of
# flow/workloads.mk (scripts/workload_windows.py). The bench draws its random numbers in the
# simulator, so the traces come from the same simulator as the activity runs.
WINDOW_DIR := build/workload-windows
WINDOW_SIM = timeout 900 poppy sim --timescale-override 1ns/100fs --threads 2

$(WINDOW_DIR)/rtl.f: $(wildcard rtl/*.sv) design.json tests/amethyst_ni_window_probe.sv
	mkdir -p $(WINDOW_DIR)
	{ echo rtl/ni_pkg.sv; ls rtl/*.sv | grep -v '^rtl/ni_pkg.sv$$'; \
	  python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))'; \
	  echo tests/amethyst_ni_window_probe.sv; } > $@

$(WINDOW_DIR)/trace_%.txt: $(WINDOW_DIR)/rtl.f
	$(WINDOW_SIM) -f $(WINDOW_DIR)/rtl.f --top amethyst_ni_window_tb +test=$* +trace=$@.partial \
	    > $(WINDOW_DIR)/$*.log 2>&1 || { tail -5 $(WINDOW_DIR)/$*.log; exit 1; }
	mv $@.partial $@

.PHONY: workload-windows

workload-windows: $(foreach test,$(WORKLOADS),$(WINDOW_DIR)/trace_$(test).txt)
	python3 scripts/workload_windows.py --windows flow/workloads.mk --package tb/amethyst_ni_tb_pkg.sv \
	    $(foreach test,$(WORKLOADS),--trace $(test) $(WINDOW_DIR)/trace_$(test).txt)
