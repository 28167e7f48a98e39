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

# Runs one of the project's own checks. A failing check counts as pending when signoff/pending lists
# its key, and a passing one fails while the key is still listed, so that stale rows are removed.
own_check() {
    local key=$1
    shift
    local listed=0
    grep -q "^$key[[:space:]]" signoff/pending && listed=1
    local start=$SECONDS
    if "$@" > "$out/$key.log" 2>&1; then
        if [ $listed -eq 1 ]; then
            failed=$((failed + 1))
            failures="$failures $key"
            echo "FAIL  $key ($((SECONDS - start)) s): passes, but signoff/pending still lists it"
        else
            passed=$((passed + 1))
            echo "PASS  $key ($((SECONDS - start)) s)"
        fi
    elif [ $listed -eq 1 ]; then
        passed=$((passed + 1))
        echo "PEND  $key ($((SECONDS - start)) s): fails as signoff/pending lists"
        tail -n 5 "$out/$key.log" | sed 's/^/      /'
    else
        failed=$((failed + 1))
        failures="$failures $key"
        echo "FAIL  $key ($((SECONDS - start)) s), last lines of $out/$key.log:"
        tail -n 15 "$out/$key.log" | sed 's/^/      /'
    fi
}

# Runs a function of checks in the background with counts of its own, which collect adds up
groups=""
background() {
    local name=$1
    shift
    (
        passed=0
        failed=0
        failures=""
        "$@"
        echo "$passed $failed$failures" > "$out/$name.count"
    ) &
    groups="$groups $!:$name"
}

collect() {
    local entry group_passed group_failed group_failures
    for entry in $groups; do
        wait "${entry%%:*}"
        if ! read -r group_passed group_failed group_failures < "$out/${entry##*:}.count"; then
            failed=$((failed + 1))
            failures="$failures ${entry##*:}"
            echo "FAIL  ${entry##*:}: the group left no count"
            continue
        fi
        passed=$((passed + group_passed))
        failed=$((failed + group_failed))
        failures="$failures $group_failures"
    done
    groups=""
}

# ===============================================================
# Function checks beside the layout flow
# ===============================================================

# The benches, coverage and mutants of both levels run side by side while the flow builds the layouts
tile_bench() {
    check tile-bench signoff run signoff/tile.toml --only lock,design,bench,coverage,mutants -j 4 \
        --out $out/tile-bench
}
cluster_bench() {
    check cluster-bench signoff run signoff/cluster.toml --only lock,design,bench,coverage,mutants -j 4 \
        --out $out/cluster-bench
}

check lock signoff lock
background tile-bench    tile_bench
background cluster-bench cluster_bench

check flow make -k handoff
check spare-lists make build/tile/spares.tsv build/cluster/spares.tsv

# ===============================================================
# Checks of the layouts
# ===============================================================

# The cluster's shift simulation takes about ten minutes, and the equivalence proofs and early runs
# take several each: they run beside the other layout checks
shift_sim() {
    own_check scan_shift_cluster make cluster-scan-sim
}
equivalence() {
    check tile-equiv    make tile-equiv
    check cluster-equiv make cluster-equiv
    check equiv-case    make tile-equiv-case
}
early() {
    check tile-early    signoff run signoff/tile.toml    --early build/tile/6_place.def    --out $out/tile-early
    check cluster-early signoff run signoff/cluster.toml --early build/cluster/6_place.def --out $out/cluster-early
}
rtl_cases() {
    check lane-cadence   make lane-cadence
    check lanes-bench    make lanes-bench
    check apb-ready-case make apb-ready-case
    check mutant-cases   make mutant-cases
}
background shift       shift_sim
background rtl-cases   rtl_cases
background equivalence equivalence
background early       early

check floorplan       make check-floorplan
check floorplan-case  make check-floorplan-case
check floorplan-cluster-case make check-floorplan-cluster-case
check power-sources   make check-power-sources
check power-sources-case make check-power-sources-case
check cells           make check-cells
check cells-case      make check-cells-case
check flow-case       make check-flow-case
check tile-flow       python3 scripts/check_flow.py tile    build/tile    signoff/pending
check cluster-flow    python3 scripts/check_flow.py cluster build/cluster signoff/pending
check eco-frozen-case make check-eco-frozen-case
check spare-list-case make spare-list-case

# ===============================================================
# The project's own checks across the levels
# ===============================================================

own_check flat_timing        make flat-timing
check     clocks             make check-clocks
check     clock-budget       make clock-budget BUDGET_SHEET=$out/clock_budget.rst
check     boundary-timing    make boundary-timing
check     timing-cases       make timing-cases
own_check scan_shift_tile    make tile-scan-sim
own_check four_state_tile    make tile-four-state
own_check four_state_cluster make cluster-four-state
check     sim-cases          make sim-cases

# The IR split reads whole sign-off runs, which CI does not make; its failing case runs here and the
# split itself under make signoff
check     ir-split-case      make ir-split-case

collect

echo "ci: failed:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
