# Scan shift simulation of the routed top through all sixteen chains

include tools/top_scan.mk

TOP_SCAN_NETLIST ?= build/amethyst_ni/final/amethyst_ni.v
TOP_SCAN_TILE_NETLIST ?= build/ni_tile/final/ni_tile.v
TOP_SCAN_CHAINS ?= build/amethyst_ni/results/asap7/amethyst_ni/base/scan_chains.txt
TOP_SCAN_TILE_CHAINS ?= build/ni_tile/orfs/results/asap7/ni_tile/base/scan_chains.txt
TOP_SCAN_DIR := build/top-scan

.PHONY: top-scan top-scan-broken

top-scan:
	SCAN_SIM="$(TOP_SCAN_SIM)" scripts/top_scan_shift.sh $(TOP_SCAN_NETLIST) $(TOP_SCAN_TILE_NETLIST) \
	    $(TOP_SCAN_CHAINS) $(TOP_SCAN_TILE_CHAINS) $(TOP_SCAN_DIR)/run

# The same simulation on a copy of the netlist in which two neighbouring top flops of one chain
# have their scan inputs swapped. The first of them then loops on itself and the chain is one
# flop short, so the target passes only when the simulation fails on that chain.
TOP_SCAN_BROKEN_CHAIN ?= 5
TOP_SCAN_BROKEN_FLOP ?= 100
TOP_SCAN_BROKEN_DIR := $(TOP_SCAN_DIR)/broken

top-scan-broken:
	mkdir -p $(TOP_SCAN_BROKEN_DIR)
	awk -v chain=$(TOP_SCAN_BROKEN_CHAIN) -v position=$(TOP_SCAN_BROKEN_FLOP) \
	    '$$1 == chain && ++count >= position && count <= position + 1 { gsub(/\\/, "", $$2); print $$2 }' \
	    $(TOP_SCAN_CHAINS) > $(TOP_SCAN_BROKEN_DIR)/swapped.txt
	awk -v first="$$(sed -n 1p $(TOP_SCAN_BROKEN_DIR)/swapped.txt)" -v second="$$(sed -n 2p $(TOP_SCAN_BROKEN_DIR)/swapped.txt)" ' \
	    FNR == 1 { pass++ } \
	    /^ *[A-Za-z][A-Za-z0-9_]* +[^ (]+ *\(/ { name = $$2; sub(/^\\/, "", name); inside = (name == first) ? 1 : (name == second) ? 2 : 0 } \
	    inside && match($$0, /\.SI\([^)]*\)/) { if (pass == 1) net[inside] = substr($$0, RSTART, RLENGTH); else sub(/\.SI\([^)]*\)/, net[3 - inside]) } \
	    pass == 2 { print } \
	    /\);$$/ { inside = 0 } \
	    END { if (net[1] == "" || net[2] == "") { print "top-scan-broken: no SI pin found on " first " or " second > "/dev/stderr"; exit 1 } \
	          print "top-scan-broken: " first " " net[1] " and " second " " net[2] " swapped" > "/dev/stderr" }' \
	    $(TOP_SCAN_NETLIST) $(TOP_SCAN_NETLIST) > $(TOP_SCAN_BROKEN_DIR)/amethyst_ni.v
	if SCAN_SIM="$(TOP_SCAN_SIM)" scripts/top_scan_shift.sh $(TOP_SCAN_BROKEN_DIR)/amethyst_ni.v $(TOP_SCAN_TILE_NETLIST) \
	    $(TOP_SCAN_CHAINS) $(TOP_SCAN_TILE_CHAINS) $(TOP_SCAN_BROKEN_DIR)/run; then \
	    echo "top-scan-broken: the broken netlist passed"; exit 1; \
	fi
	grep -q "^scan: chain *$(TOP_SCAN_BROKEN_CHAIN) .*FAIL" $(TOP_SCAN_BROKEN_DIR)/run/sim.log
