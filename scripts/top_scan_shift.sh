#!/bin/bash
# Scan shift simulation of the routed top with the routed tile in every u_tile slot
set -euo pipefail

if [ $# -ne 5 ]; then
    echo "usage: top_scan_shift.sh TOP_NETLIST TILE_NETLIST TOP_CHAIN_LIST TILE_CHAIN_LIST OUT" >&2
    exit 1
fi
top_netlist=$1
tile_netlist=$2
top_chains=$3
tile_chains=$4
out=$5
bench=tb/amethyst_ni_scan_tb.sv
libraries=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM

# The simulator comes from the make include, as a command that takes a file list after -f, the
# bench after --top and plusargs.
if [ -z "${SCAN_SIM:-}" ]; then
    echo "top_scan_shift: SCAN_SIM names no simulator" >&2
    exit 1
fi
for file in "$top_netlist" "$tile_netlist" "$top_chains" "$tile_chains" "$bench"; do
    if [ ! -s "$file" ]; then
        echo "top_scan_shift: missing or empty $file" >&2
        exit 1
    fi
done
mkdir -p "$out"
start=$(date +%s)

# cell models from the typical Liberty, all three thresholds
commands=""
for vt in RVT LVT SLVT; do
    for group in AO_${vt}_TT_nldm_211120 INVBUF_${vt}_TT_nldm_220122 OA_${vt}_TT_nldm_211120 SIMPLE_${vt}_TT_nldm_211120; do
        zcat "$libraries/asap7sc7p5t_$group.lib.gz" > "$out/$group.lib"
        commands+="read_liberty -ignore_miss_func -overwrite $out/$group.lib; "
    done
    commands+="read_liberty -ignore_miss_func -overwrite $libraries/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib; "
done
yosys -q -p "$commands write_verilog -noattr $out/cells.v" > "$out/cells.log" 2>&1 \
    || { tail -20 "$out/cells.log"; exit 1; }
rm -f "$out"/*.lib

# Every cell of both netlists needs a model. Fill, tap and decap cells get empty ones, and any
# other cell without a model stops the run, because the simulator would leave its outputs open.
masters() {
    awk '/^ *module / { next } /^ *[A-Za-z][A-Za-z0-9_]* +[^ (]+ *\(/ { print $1 }' "$@" | sort -u
}
{ grep -hoE '^module +[A-Za-z0-9_]+' "$out/cells.v" "$bench" | awk '{ print $2 }'; echo ni_tile; } | sort -u > "$out/modeled.txt"
masters "$top_netlist" "$tile_netlist" > "$out/masters.txt"
: > "$out/physical.v"
missing=0
for master in $(comm -23 "$out/masters.txt" "$out/modeled.txt"); do
    if [[ $master =~ ^(FILLER|FILLERxp5|TAPCELL|TAPCELL_WITH_FILLER|DECAPx[0-9]+b?)_ASAP7_75t_(R|L|SL)$ ]]; then
        echo "module $master; endmodule" >> "$out/physical.v"
    else
        echo "top_scan_shift: no model for $master" >&2
        missing=1
    fi
done
[ $missing -eq 0 ] || exit 1

# Chain make-up from the chain lists. Chain C must name one lockup latch, which the netlist must
# hold as a latch cell, and chains 2(C%2) and 2(C%2)+1 of u_tile(C/2). Each tile chain counts at
# its length in the tile's own list.
plusargs=()
printf '%-6s %-10s %-6s %-22s %s\n' chain "top flops" latch "tile chains" total
for chain in $(seq 0 15); do
    tile=u_tile$((chain / 2))
    first=$((chain % 2 * 2))
    second=$((first + 1))
    entries=$(awk -v chain=$chain '$1 == chain { print $2 }' "$top_chains")
    top=$(grep -cvE '^(scan_lockup_|u_tile[0-9]+/)' <<< "$entries" || true)
    latches=$(grep -cE '^scan_lockup_' <<< "$entries" || true)
    tiles=$(grep -E '^u_tile[0-9]+/' <<< "$entries" | tr '\n' ' ' || true)
    if [ "$tiles" != "$tile/$first $tile/$second " ]; then
        echo "top_scan_shift: chain $chain runs through '$tiles', expected $tile/$first $tile/$second" >&2
        exit 1
    fi
    placed=$(grep -cE "^ *DLL[A-Za-z0-9]*_ASAP7_75t_[A-Z]+ +scan_lockup_$chain +\\(" "$top_netlist" || true)
    if [ "$latches" -ne 1 ] || [ "$placed" -ne 1 ]; then
        echo "top_scan_shift: chain $chain has $latches lockup latches in the list and $placed in the netlist" >&2
        exit 1
    fi
    first_length=$(awk -v chain=$first '$1 == chain' "$tile_chains" | wc -l)
    second_length=$(awk -v chain=$second '$1 == chain' "$tile_chains" | wc -l)
    if [ "$top" -eq 0 ] || [ "$first_length" -eq 0 ] || [ "$second_length" -eq 0 ]; then
        echo "top_scan_shift: chain $chain has an empty part ($top top flops, tile chains $first_length and $second_length)" >&2
        exit 1
    fi
    printf '%-6s %-10s %-6s %-22s %s\n' $chain $top $latches "$tile/$first $first_length, /$second $second_length" \
        $((top + first_length + second_length))
    plusargs+=("+top$chain=$top" "+latch$chain=$latches" "+tile$chain=$((first_length + second_length))")
done

# functional inputs of the top, tied low
awk '/^ *input/ {
        name = $NF; sub(/;$/, "", name)
        if (name !~ /^(clk|rst_n|scan_en|scan_in)$/) printf "    .%s ('"'"'0),\n", name
    }
    /^ *\);/ { exit }
    /^ *[A-Za-z][A-Za-z0-9_]* +[^ (]+ *\(/ && !/^ *module/ { exit }' "$top_netlist" > "$out/amethyst_ni_scan_ties.svh"
if [ ! -s "$out/amethyst_ni_scan_ties.svh" ]; then
    echo "top_scan_shift: no inputs found in $top_netlist" >&2
    exit 1
fi

printf '%s\n' "-I$(realpath "$out")" $(realpath "$out/cells.v" "$out/physical.v" "$tile_netlist" "$top_netlist" "$bench") \
    > "$out/files.f"
prepared=$(date +%s)

# compile and run in one step
set +e
$SCAN_SIM -f "$out/files.f" --top amethyst_ni_scan_tb +seed=1 "${plusargs[@]}" > "$out/sim.log" 2>&1
status=$?
set -e
finished=$(date +%s)
grep -E '^scan:' "$out/sim.log" || tail -20 "$out/sim.log"
echo "top_scan_shift: models $((prepared - start)) s, compile and run $((finished - prepared)) s, exit $status"
[ $status -eq 0 ] && grep -q '^scan: PASS' "$out/sim.log"
