#!/usr/bin/env bash
# Tested rate of the workload stream in several orders of culled and surviving
# triangles within a batch. usage: rate_orders.sh OUT RTL_ROOT CASE...
set -uo pipefail
if [ $# -lt 3 ]; then
    echo "usage: rate_orders.sh OUT RTL_ROOT CASE..."
    exit 2
fi
out=$1
root=$2
shift 2
cases=("$@")
mkdir -p "$out"

# Bench as sign-off builds it
if ! verilator --binary --timing -j "${THREADS:-3}" -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
    --top-module cull_unit_tb tb/cull_unit_tb.sv \
    "$root"/rtl/top/*.v "$root"/rtl/slice/*.v "$root"/rtl/common/*.v "$root"/rtl/macro_models/*.v tb/icgx1_model.v \
    -Mdir "$out/obj" > "$out/build.log" 2>&1; then
    echo "FAIL build: $(grep -m 1 '%Error' "$out/build.log" || echo "see $out/build.log")"
    exit 1
fi

# One run each
# A run counts only when it reaches its end, which prints either the count of
# descriptors checked or the bench's own rate bound. The window's line gives
# the exact triangle count, and any other BENCH FAIL fails the order.
failed=0
for name in "${cases[@]}"; do
    log=$out/$name.log
    timeout 300 "$out/obj/Vcull_unit_tb" "+test=$name" +period_ns=0.952 > "$log" 2>&1
    status=$?
    figure=$(sed -n 's/^FIGURE tested_per_cycle \([0-9.]*\)$/\1/p' "$log")
    read -r triangles cycles < <(sed -n 's/^window of \([0-9]*\) triangles over \([0-9]*\) cycles$/\1 \2/p' "$log")
    other=$(grep 'BENCH FAIL\|%Error\|Assertion failed' "$log" | grep -v 'triangles tested a cycle, below the bound' | head -n 1)
    if [ "$status" -ne 0 ] || [ -z "$figure" ] || [ -z "${cycles:-}" ] || [ -n "$other" ] \
        || ! grep -q "^$name: [0-9]* descriptors checked\|triangles tested a cycle, below the bound" "$log"; then
        echo "FAIL $name: no finished run with a figure (exit $status) ${other:-$(grep -v '^- ' "$log" | tail -n 1)}"
        failed=$((failed + 1))
    elif [ "$triangles" -ge $((4 * cycles)) ] && grep -v '^- ' "$log" | tail -n 1 | grep -q '^BENCH PASS$'; then
        printf '%-18s tested_per_cycle %s  meets 4.0  (%d triangles over %d cycles)\n' "$name" "$figure" "$triangles" "$cycles"
    else
        printf '%-18s tested_per_cycle %s  BELOW 4.0  (%d triangles over %d cycles)\n' "$name" "$figure" "$triangles" "$cycles"
        failed=$((failed + 1))
    fi
    unset triangles cycles
done
echo "rate orders: $(( ${#cases[@]} - failed )) of ${#cases[@]} hold 4.0 triangles a cycle, $failed failed"
[ "$failed" -eq 0 ]
