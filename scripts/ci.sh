#!/usr/bin/env bash
# ---------------------------------------------------------------
# ci.sh : checks of every landing, with a closing count
# ---------------------------------------------------------------
set -u
cd "$(dirname "$0")/.."

out=build/ci
rm -rf "$out"
mkdir -p "$out"

passed=0
failed=0
failures=""

# Runs one named check and counts it
check() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "$out/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS  $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "FAIL  $name ($((SECONDS - start)) s), last lines of $out/$name.log:"
        tail -n 15 "$out/$name.log" | sed 's/^/      /'
    fi
}

# ===============================================================
# Function checks beside the layout flow
# ===============================================================

# The benches and mutants of both levels run while the flow builds both levels
(
    check lock          signoff lock
    check tile-bench    signoff run signoff/tile.toml    --only lock,design,bench,mutants -j 6 --out $out/tile-bench
    check cluster-bench signoff run signoff/cluster.toml --only lock,design,bench,mutants -j 6 --out $out/cluster-bench
    echo "$passed $failed$failures" > $out/function.count
) &
function_job=$!

check flow make -k handoff

wait $function_job
read function_passed function_failed function_failures < <(cat $out/function.count)
passed=$((passed + function_passed))
failed=$((failed + function_failed))
failures="$failures $function_failures"

# ===============================================================
# Checks of the layouts
# ===============================================================

check tile-early      signoff run signoff/tile.toml    --early build/tile/6_place.def    --out $out/tile-early
check cluster-early   signoff run signoff/cluster.toml --early build/cluster/6_place.def --out $out/cluster-early
check floorplan       make check-floorplan
check floorplan-case  make check-floorplan-case
check flow-case       make check-flow-case
check tile-flow       python3 scripts/check_flow.py tile    build/tile    signoff/pending
check cluster-flow    python3 scripts/check_flow.py cluster build/cluster signoff/pending
check tile-equiv      make tile-equiv
check cluster-equiv   make cluster-equiv
check equiv-case      make tile-equiv-case

echo "ci: failed:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
