#!/usr/bin/env bash
# The bench's runs on the RTL from unknown starts: every register, memory
# word and undriven net at all ones, and at random values from three seeds.
# Sign-off's bench starts them all at zero, where a net that lost its driver
# reads as the 0 it may have been tied to; here it reads 1 or a random value.
# usage: unknown_starts.sh OUT RTL_ROOT
set -uo pipefail
if [ $# -ne 2 ]; then
    echo "usage: unknown_starts.sh OUT RTL_ROOT"
    exit 2
fi
out=$1
root=$2
mkdir -p "$out"

# The runs are those of design.json's bench
mapfile -t runs < <(python3 -c 'import json; [print(p) for p in json.load(open("design.json"))["bench"]["plusargs"]]')
if [ ${#runs[@]} -eq 0 ]; then
    echo "FAIL no bench runs in design.json"
    exit 1
fi

# Bench as sign-off builds it, with unknown values drawn at run time
if ! verilator --binary --timing -j "${THREADS:-3}" -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
    --x-initial unique --x-assign unique \
    --top-module cull_unit_tb tb/cull_unit_tb.sv \
    "$root"/rtl/top/*.v "$root"/rtl/slice/*.v "$root"/rtl/common/*.v "$root"/rtl/macro_models/*.v tb/icgx1_model.v \
    -Mdir "$out/obj" > "$out/build.log" 2>&1; then
    echo "FAIL build: $(grep -m 1 '%Error' "$out/build.log" || echo "see $out/build.log")"
    exit 1
fi

# A start is Verilator's reset value (1 all ones, 2 random) and its seed
starts=("ones 1 1" "random1 2 1" "random2 2 2" "random3 2 3")

# One run: it passes when it exits 0 and its last line is BENCH PASS, with no
# BENCH FAIL, error or failed assertion anywhere
one_run() {
    local out=$1 start=$2 reset=$3 seed=$4 plusargs=$5
    local name log status other last
    name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
    log="$out/$start.$name.log"
    # shellcheck disable=SC2086
    timeout 300 "$out/obj/Vcull_unit_tb" +verilator+rand+reset+$reset +verilator+seed+$seed $plusargs +period_ns=0.952 \
        > "$log" 2>&1
    status=$?
    other=$(grep -m 1 'BENCH FAIL\|%Error\|Assertion failed' "$log")
    last=$(grep -v '^- ' "$log" | grep -v '^$' | tail -n 1)
    if [ "$status" -eq 0 ] && [ -z "$other" ] && [ "$last" = "BENCH PASS" ]; then
        echo "pass $name from $start"
    else
        echo "FAIL $name from $start (exit $status): ${other:-$last}"
    fi
}
export -f one_run

for start in "${starts[@]}"; do
    for plusargs in "${runs[@]}"; do
        printf '%s\0' "$out $start $plusargs"
    done
done | xargs -0 -n 1 -P "${THREADS:-3}" bash -c 'set -- $0; one_run "$1" "$2" "$3" "$4" "${*:5}"' \
    > "$out/results.txt"

total=$(( ${#starts[@]} * ${#runs[@]} ))
passed=$(grep -c '^pass ' "$out/results.txt")
failed=$(grep -c '^FAIL ' "$out/results.txt")
sort "$out/results.txt" | grep '^FAIL' | head -n 20
echo "unknown starts: $passed of $total runs passed, $failed failed"
[ "$passed" -eq "$total" ] && [ "$failed" -eq 0 ]
