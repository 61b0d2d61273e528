#!/usr/bin/env bash
# usage: TILE_NETLIST=... CLUSTER_NETLIST=... TILE_PARASITICS=... CLUSTER_PARASITICS=... scripts/flat_timing.sh [OUT]
# one sta session for each mode and corner, four at a time
set -uo pipefail
cd "$(dirname "$0")/.."

out=${1:-build/checks/flat_timing}
mkdir -p "$out"

sessions=()
for mode in func shift; do
    for corner in SS FF; do
        MODE=$mode CORNER=$corner LIBERTY_OUT=$out/liberty_${mode}_$corner \
            sta -no_init -no_splash -exit scripts/flat_timing.tcl >"$out/${mode}_$corner.log" 2>&1 &
        sessions+=("$!:${mode}_$corner")
    done
done

failed=0
for session in "${sessions[@]}"; do
    if ! wait "${session%%:*}"; then
        failed=$((failed + 1))
    fi
    log=$out/${session#*:}.log
    grep -E '^(flat_timing:|CHECK )' "$log" || echo "flat_timing: ${session#*:} printed nothing, see $log"
    grep -q '^CHECK ' "$log" || failed=$((failed + 1))
done

echo "CHECK flat_timing $failed 0 $([[ $failed -eq 0 ]] && echo PASS || echo FAIL)"
((failed == 0))
