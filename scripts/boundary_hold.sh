#!/usr/bin/env bash
# Hold at each tile's sym_byte pins at FF through the tile's fast timing view
# (TILE_VIEWS) and flat, side by side (scripts/boundary_hold.tcl, both sessions
# at once), with their difference. The view must agree with flat within
# TOLERANCE ps in every tile; a session that fails or a tile without a figure
# fails the check.
# usage: TILE_VIEWS=... TILE_NETLIST=... CLUSTER_NETLIST=... TILE_PARASITICS=...
#        CLUSTER_PARASITICS=... TOLERANCE=... scripts/boundary_hold.sh OUT
set -uo pipefail
cd "$(dirname "$0")/.."

out=${1:?usage: scripts/boundary_hold.sh OUT}
: "${TOLERANCE:?}" "${TILE_VIEWS:?}"
rm -rf "$out"
mkdir -p "$out"

pids=()
for view in model flat; do
    VIEW=$view LIBERTY_OUT=$out/liberty \
        nice sta -no_init -no_splash -exit scripts/boundary_hold.tcl >"$out/$view.log" 2>&1 &
    pids+=($!)
done
failed=0
for pid in "${pids[@]}"; do
    wait "$pid" || failed=1
done
if ((failed)); then
    grep -h '^boundary_hold' "$out"/*.log
    echo "boundary-hold: a session failed, see $out"
    echo "CHECK boundary_hold none $TOLERANCE FAIL"
    exit 1
fi

printf '%-8s %8s %8s %10s\n' tile model flat difference
misses=0
worst=0
for tile in 0 1 2 3 4 5 6 7; do
    model=$(awk -v t=u_tile$tile '$1 == "boundary_hold" && $3 == t {print $4}' "$out/model.log")
    flat=$(awk -v t=u_tile$tile '$1 == "boundary_hold" && $3 == t {print $4}' "$out/flat.log")
    if [[ -z $model || -z $flat ]]; then
        echo "boundary-hold: no figure for u_tile$tile"
        misses=$((misses + 1))
        worst=none
        continue
    fi
    line=$(awk -v t=u_tile$tile -v m="$model" -v f="$flat" -v tol="$TOLERANCE" 'BEGIN {
        d = m - f; a = d < 0 ? -d : d
        printf "%-8s %8.1f %8.1f %10.1f %s\n", t, m, f, d, (a <= tol ? "PASS" : "FAIL") }')
    echo "$line"
    [[ $line == *FAIL ]] && misses=$((misses + 1))
    [[ $worst != none ]] && worst=$(awk -v w="$worst" -v m="$model" -v f="$flat" 'BEGIN {
        d = m - f; if (d < 0) d = -d; printf "%.1f", (d > w ? d : w) }')
done
grep -h '^boundary_hold' "$out/model.log" "$out/flat.log"
echo "CHECK boundary_hold $worst $TOLERANCE $([[ $misses -eq 0 ]] && echo PASS || echo FAIL)"
((misses == 0))
