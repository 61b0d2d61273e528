#!/usr/bin/env bash
# usage: scripts/x_reset.sh [SOURCE [OUT]]
# SOURCE holds designs/ and rtl/ (default: this checkout), OUT the work files
set -euo pipefail
cd "$(dirname "$0")/.."

source_root=$(realpath "${1:-.}")
out=${2:-build/checks/x_reset}
kit=$FLOW_HOME/platforms/asap7

fail() {
    echo "x_reset: $*"
    echo "CHECK x_reset none 0 FAIL"
    exit 1
}

design=$source_root/designs/nfa_cluster.json
[[ -f $design ]] || fail "no $design"
mapfile -t files < <(jq -r '.files[] | "'"$source_root"'/" + .' "$design")
models=("$source_root"/rtl/sim/*.sv)
cells=$kit/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
for file in "${files[@]}" "${models[@]}" "$cells" scripts/x_reset_tb.sv; do
    [[ -f $file ]] || fail "missing $file"
done

mkdir -p "$out"
rm -f "$out"/{elaborate.ys,elaborate.log,nfa_cluster_rtl.v,compile.log,x_reset.vvp,simulation.log}

# elaboration
# Icarus 13 cannot elaborate array-valued parameters, which the RTL uses, so
# yosys elaborates it (read_slang, proc, no optimisation) into plain Verilog.
# Kit cells and SRAMs stay black boxes there and take their models below.
cat >"$out/elaborate.ys" <<EOF
read_liberty -lib $kit/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
read_liberty -lib $kit/lib/NLDM/fakeram_256x64.lib
read_liberty -lib $kit/lib/NLDM/fakeram7_64x28.lib
read_slang --top nfa_cluster ${files[*]}
hierarchy -top nfa_cluster
proc
write_verilog -noattr $out/nfa_cluster_rtl.v
EOF
yosys -q -l "$out/elaborate.log" "$out/elaborate.ys" >/dev/null || fail "yosys could not elaborate the RTL, see $out/elaborate.log"

# simulation
iverilog -g2012 -o "$out/x_reset.vvp" -s x_reset_tb \
    scripts/x_reset_tb.sv "$out/nfa_cluster_rtl.v" "${models[@]}" "$cells" \
    >"$out/compile.log" 2>&1 || fail "iverilog failed, see $out/compile.log"

set +e
vvp -n "$out/x_reset.vvp" >"$out/simulation.log" 2>&1
status=$?
set -e
grep '^x_reset:' "$out/simulation.log" || true

verdict=$(grep '^CHECK x_reset ' "$out/simulation.log" || true)
[[ -n $verdict ]] || fail "the simulation printed no verdict, see $out/simulation.log"
echo "$verdict"
[[ $status -eq 0 && $verdict == *" PASS" ]]
