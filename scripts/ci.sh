#!/usr/bin/env bash
# CI steps. Independent steps run side by side; each is judged by its exit
# status, and the last line counts them.
set -uo pipefail
cd "$(dirname "$0")/.."

LOG=build/ci
rm -rf "$LOG"
mkdir -p "$LOG"
names=()
pids=()

start() {
    local name=$1
    shift
    echo "start $name"
    ( "$@" >"$LOG/$name.log" 2>&1; echo $? >"$LOG/$name.status" ) &
    names+=("$name")
    pids+=($!)
}

# Cases and model
cases_check() {
    python3 tests/generate_cases.py && git diff --exit-code --stat -- tests/cases && make -s model-test
}

# The slice is the main partition: its flow runs through placement
slice_flow() {
    make slice-ci
}

# The top: synthesis and floorplan on the slice's floorplan views, then the
# floorplan check and the early sign-off on its synthesized netlist
unit_floorplan() {
    make cull_unit-floorplan &&
    make cull_unit-check-floorplan &&
    signoff run signoff/cull_unit.toml --early build/cull_unit/results/asap7/cull_unit/base/1_2_yosys.v \
        --out build/ci/early_unit -D slice_views=build/cull_unit/slice_views
}

# The top's floorplan takes the slice's floorplan outline and pins, so it
# follows the slice's flow; everything else runs side by side from the start.
slice_then_unit() {
    slice_flow >"$LOG/slice_flow.log" 2>&1
    echo $? >"$LOG/slice_flow.status"
    unit_floorplan >"$LOG/unit_floorplan.log" 2>&1
    echo $? >"$LOG/unit_floorplan.status"
}

start cases_check cases_check
start cell_list_selftest make -s cell-list-selftest
start assertions make -s assertions assertions-selftest
start control_clock make -s control-clock-reset control-clock-reset-selftest
start rate_orders make -s rate-orders
start unknown_starts make -s unknown-starts unknown-starts-selftest
start unit_function signoff run signoff/cull_unit.toml --only lock,design,bench,coverage,mutants -j 5 --out build/ci/signoff_unit
start slice_function signoff run signoff/cull_slice.toml --only lock,design,bench,coverage,mutants -j 4 --out build/ci/signoff_slice
echo "start slice_flow, then unit_floorplan"
slice_then_unit &
pids+=($!)
names+=(slice_flow unit_floorplan)
for pid in "${pids[@]}"; do
    wait "$pid"
done

passed=0
failed=0
for name in "${names[@]}"; do
    status=$(cat "$LOG/$name.status" 2>/dev/null || echo missing)
    echo "=== $name: exit $status"
    tail -n 6 "$LOG/$name.log" | sed 's/^/    /'
    if [ "$status" = 0 ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
