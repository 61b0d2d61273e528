#!/usr/bin/env bash
# the project's test command: function checks beside the flow through placement
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== $name: $*"
    if "$@" >"build/ci/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "--- $name: pass"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "--- $name: FAIL"
    fi
    tail -n 6 "build/ci/$name.log"
}

# function checks, in the background while the tile is placed
(
    step cluster_function signoff run signoff/nfa_cluster.toml -j 6 --only lock,design,bench,coverage,mutants --out build/ci/cluster_function
    step tile_function signoff run signoff/nfa_tile.toml -j 6 --only lock,design,bench,coverage,mutants --out build/ci/tile_function
    step x_reset make check-x-reset
    echo "$passed $failed ${failures[*]-}" >build/ci/function.result
) &
function_job=$!

# flow through placement, floorplan checks, early sign-off; the cluster reads
# views of the placed tile, so that nothing here waits on the tile's routing
export CLUSTER_TILE=build/nfa_cluster/tile_cts CLUSTER_TILE_TARGET=cluster-tile-views
step tile_place make tile-place
step tile_floorplan_check make tile-check-floorplan
step tile_floorplan_check_bad make tile-check-floorplan-bad
step tile_early make tile-early
step cluster_place make cluster-place
step cluster_floorplan_check make cluster-check-floorplan
step cluster_floorplan_check_bad make cluster-check-floorplan-bad
step cluster_early make cluster-early

wait "$function_job"
read -r function_passed function_failed function_failures <build/ci/function.result || true
passed=$((passed + function_passed))
failed=$((failed + function_failed))
failures+=(${function_failures-})

if ((failed)); then
    echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
((failed == 0))
