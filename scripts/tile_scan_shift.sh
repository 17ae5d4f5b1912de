#!/bin/bash
# Scan shift simulation of the routed tile: every chain, at the length that the layout flow wrote
set -euo pipefail

netlist=$1
chain_list=$2
out=$3
libraries=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
mkdir -p "$out"

# cell models from the typical Liberty, both thresholds
commands=""
for vt in RVT LVT; do
    for group in AO_${vt}_TT_nldm_211120 INVBUF_${vt}_TT_nldm_220122 OA_${vt}_TT_nldm_211120 SIMPLE_${vt}_TT_nldm_211120; do
        zcat "$libraries/asap7sc7p5t_$group.lib.gz" > "$out/$group.lib"
        commands+="read_liberty -ignore_miss_func -overwrite $out/$group.lib; "
    done
    commands+="read_liberty -ignore_miss_func -overwrite $libraries/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib; "
done
yosys -q -p "$commands write_verilog -noattr $out/cells.v" > "$out/cells.log" 2>&1

# chain lengths
lengths=()
for chain in 0 1 2 3; do
    count=$(awk -v chain=$chain '$1 == chain' "$chain_list" | wc -l)
    if [ "$count" -eq 0 ]; then
        echo "tile_scan_shift: chain $chain is empty in $chain_list" >&2
        exit 1
    fi
    lengths+=("+length$chain=$count")
done

verilator --binary --timing -j 4 --top-module ni_tile_scan_tb --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT \
    -x-initial unique -x-assign unique \
    --Mdir "$out/obj" -o scan_sim \
    "$out/cells.v" "$netlist" tb/ni_tile_scan_tb.sv > "$out/build.log" 2>&1 \
    || { tail -20 "$out/build.log"; exit 1; }
"$out/obj/scan_sim" +verilator+rand+reset+2 +seed=1 "${lengths[@]}" | tee "$out/sim.log"
grep -q "^scan: PASS" "$out/sim.log"
