#!/usr/bin/env bash
# usage: TILE_DB=... [CLUSTER_DB=...] scripts/scan_shift.sh nfa_tile|nfa_cluster [OUT]
set -euo pipefail
cd "$(dirname "$0")/.."

level=${1:-}
out=${2:-build/checks/scan_shift/$level}
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell

fail() {
    echo "scan_shift: $*"
    echo "CHECK scan_shift_$level none 0 FAIL"
    exit 1
}

case $level in
    nfa_tile) define=() ;;
    nfa_cluster) define=(-DSCAN_CLUSTER) ;;
    *) echo "usage: scan_shift.sh nfa_tile|nfa_cluster [OUT]"; exit 2 ;;
esac

[[ -n ${TILE_DB:-} && -f $TILE_DB ]] || fail "no tile database (${TILE_DB:-TILE_DB unset})"
if [[ $level == nfa_cluster ]]; then
    [[ -n ${CLUSTER_DB:-} && -f $CLUSTER_DB ]] || fail "no cluster database (${CLUSTER_DB:-CLUSTER_DB unset})"
fi
models=(rtl/sim/*.sv)
kit_models=("$kit"/asap7sc7p5t_{SIMPLE,AO,OA,INVBUF}_RVT_TT_201020.v "$kit"/asap7sc7p5t_SEQ_RVT_TT_220101.v)
for file in "${models[@]}" "${kit_models[@]}"; do
    [[ -f $file ]] || fail "missing $file"
done

mkdir -p "$out"
rm -rf "$out"/{cells,nfa_tile,nfa_cluster,nfa_tile.log,nfa_cluster.log,compile.log,simulation.log,scan_shift.vvp}

# netlists and chains
openroad_run() {
    openroad -no_init -no_splash -threads 4 -exit scripts/scan_netlist.tcl >"$1" 2>&1 \
        || fail "scan_netlist.tcl failed, see $1"
    grep '^scan_netlist:' "$1"
}

# both levels write the model of a flop master to the same file
export SCAN_CELLS=$out/cells
SCAN_DB=$TILE_DB SCAN_OUT=$out/nfa_tile openroad_run "$out/nfa_tile.log"
netlists=("$out/nfa_tile/nfa_tile.v")
chains=$out/nfa_tile/chains.txt
if [[ $level == nfa_cluster ]]; then
    SCAN_DB=$CLUSTER_DB SCAN_OUT=$out/nfa_cluster SCAN_TILE_CHAINS=$chains openroad_run "$out/nfa_cluster.log"
    netlists+=("$out/nfa_cluster/nfa_cluster.v")
    chains=$out/nfa_cluster/chains.txt
fi
[[ -s $chains ]] || fail "no scan chains traced in $chains"

# simulation
iverilog -g2012 "${define[@]}" -o "$out/scan_shift.vvp" -s scan_shift_tb \
    scripts/scan_shift_tb.sv "${netlists[@]}" "$SCAN_CELLS"/*.v "${models[@]}" "${kit_models[@]}" \
    >"$out/compile.log" 2>&1 || fail "iverilog failed, see $out/compile.log"

set +e
vvp -n "$out/scan_shift.vvp" "+chains=$chains" >"$out/simulation.log" 2>&1
status=$?
set -e

grep '^CHECK ' "$out/simulation.log" || true
grep -q "^CHECK scan_shift_$level " "$out/simulation.log" || fail "the simulation printed no verdict, see $out/simulation.log"
[[ $status -eq 0 ]] && grep -q "^CHECK scan_shift_$level .* PASS$" "$out/simulation.log"
