#!/usr/bin/env bash
# Full build and sign-off of both levels from a clean build folder. Each step
# is judged by its exit status; a step whose inputs failed is not run and
# counts as failed. The last line gives the verdict.
#
# The slice's checks run beside the top's build, and the top's sign-off beside
# its hand-off views and scan flush, so that the cores stay busy: the builds
# take THREADS, sign-off SIGNOFF_JOBS. Both sign-off runs write their figures
# to runs/signoff.csv (--record).
set -uo pipefail
cd "$(dirname "$0")/.."

THREADS=${THREADS:-8}
SIGNOFF_JOBS=${SIGNOFF_JOBS:-4}
# The top's sign-off runs alone for most of its time: with 4 cores it took
# 1 h 51 min in the release run of 073da82, its DRC windows queued behind the
# mutants. Its verdict and figures do not depend on the count.
UNIT_SIGNOFF_JOBS=${UNIT_SIGNOFF_JOBS:-8}
LOG=build/signoff_run
rm -rf "$LOG"
mkdir -p "$LOG"
names=()

# A step's status lies in its own file, so that steps in a background group
# count as well as those in the foreground.
step() {
    local name=$1
    shift
    echo "start $name $(date +%T)"
    if "$@" >"$LOG/$name.log" 2>&1; then
        echo 0 >"$LOG/$name.status"
        echo "end $name $(date +%T): passed"
        return 0
    fi
    echo 1 >"$LOG/$name.status"
    echo "end $name $(date +%T): failed"
    return 1
}

skip() {
    echo "skipped: $2" >"$LOG/$1.log"
    echo skipped >"$LOG/$1.status"
}

SLICE_FINAL=build/cull_slice/results/asap7/cull_slice/scan
TOP_FINAL=build/cull_unit/results/asap7/cull_unit/scan
SLICE_VIEWS=build/cull_slice/views

names=(slice_build slice_signoff slice_cell_list slice_scan_flush unit_build unit_signoff
       unit_cell_list floorplan_check handoff handoff_read gds_read view_arcs model_accuracy handoff_timing
       unit_scan_flush four_state_gates control_clock_gates flat_timing_SS flat_timing_FF four_state_rtl control_clock_rtl)
view_checks=(handoff_read gds_read view_arcs model_accuracy handoff_timing)

# Partition
# SIGNOFF_SLICE_FROM=eco restarts the partition from its ECO round on the
# router's database that the build folder holds, for a change that reaches
# no earlier stage; every later step runs as in a full run.
# SIGNOFF_SLICE_FROM=built takes the partition as the build folder holds it,
# routed with its views, for a change that reaches the top alone: the
# partition is not built again, but its sign-off and checks run as in a full
# run. It fails unless the final database, netlist and views are there.
slice_build() {
    if [ "${SIGNOFF_SLICE_FROM:-}" = built ]; then
        for file in $SLICE_FINAL/6_final.odb $SLICE_FINAL/6_final.v $SLICE_FINAL/6_final.gds \
                    $SLICE_VIEWS/cull_slice.lef $SLICE_VIEWS/cull_slice.v \
                    $SLICE_VIEWS/cull_slice_slow.lib $SLICE_VIEWS/cull_slice_typical.lib $SLICE_VIEWS/cull_slice_fast.lib; do
            test -s "$file" || { echo "SIGNOFF_SLICE_FROM=built: $file is missing"; return 1; }
        done
        echo "SIGNOFF_SLICE_FROM=built: the partition is taken as built in $(readlink -f build/cull_slice)"
        return
    fi
    if [ "${SIGNOFF_SLICE_FROM:-}" = eco ]; then
        test -s build/cull_slice/results/asap7/cull_slice/scan/5_route_routed.odb &&
        make slice-eco THREADS="$THREADS" &&
        make slice-final THREADS="$THREADS" &&
        make slice-views THREADS="$THREADS"
        return
    fi
    make slice-place THREADS="$THREADS" &&
    make slice-late THREADS="$THREADS" &&
    make slice-views THREADS="$THREADS"
}

slice_checks() {
    step slice_signoff signoff run signoff/cull_slice.toml -j "$SIGNOFF_JOBS" --record
    step slice_cell_list make slice-final-cell-list
    step slice_scan_flush make slice-scan-flush SLICE_FLUSH_NETLIST=$SLICE_FINAL/6_final.v SLICE_FLUSH_CHAINS=$SLICE_FINAL/scan_chains_tree.txt
}

# Top on the partition's routed views
unit_build() {
    make cull_unit-place TOP_SLICE_VIEWS=$SLICE_VIEWS TOP_THREADS="$THREADS" &&
    make cull_unit-late TOP_SLICE_VIEWS=$SLICE_VIEWS TOP_THREADS="$THREADS"
}

# Checks of the hand-off views, each with its self-test: the read-back of
# both levels' LEF and Liberty, the GDS against the LEF and database, the
# views' arcs, the views against the netlists (two threads each, side by
# side), and the hand-off netlist, SPEF and SDC timed in OpenSTA.
# A failing check must not keep its self-test from running, hence make -k.
handoff_checks() {
    step handoff_read make -k cull_unit-handoff-read cull_unit-handoff-read-selftest \
        slice-handoff-read slice-handoff-read-selftest
    step gds_read make -k slice-gds-read slice-gds-read-selftest cull_unit-gds-read cull_unit-gds-read-selftest
    step view_arcs make -k view-arcs view-arcs-selftest
    step model_accuracy make -k model-accuracy model-accuracy-selftest &
    step handoff_timing make -k handoff-timing handoff-timing-selftest
    wait
}

# The top's sign-off reads the slice's report, and flat timing reads the
# parasitics that both sign-off runs write.
unit_signoff_and_timing() {
    step unit_signoff signoff run signoff/cull_unit.toml -j "$UNIT_SIGNOFF_JOBS" --record
    for corner in SS:slow FF:fast; do
        step flat_timing_${corner%%:*} make flat-timing FLAT_CORNERS=${corner##*:} \
            OWN_CHECKS_DIR=build/own_checks/${corner%%:*} \
            FLAT_TOP_NETLIST=build/signoff/cull_unit/layout/final.v \
            FLAT_TOP_SPEF=build/signoff/cull_unit/parasitics/${corner%%:*}.spef \
            FLAT_SLICE_NETLIST=build/signoff/cull_slice/layout/final.v \
            FLAT_SLICE_SPEF=build/signoff/cull_slice/parasitics/${corner%%:*}.spef
    done
    wait
}

if step slice_build slice_build; then
    slice_checks &
    slice_pid=$!
    if step unit_build unit_build; then
        wait $slice_pid
        unit_signoff_and_timing &
        unit_pid=$!
        step unit_cell_list make cull_unit-final-cell-list
        step floorplan_check make cull_unit-check-final cull_unit-check-final-selftest
        if step handoff make handoff TOP_SLICE_VIEWS=$SLICE_VIEWS; then
            handoff_checks &
            handoff_pid=$!
        else
            for name in "${view_checks[@]}"; do
                skip $name "the hand-off views were not written"
            done
            handoff_pid=
        fi
        step unit_scan_flush make cull_unit-scan-flush TOP_SLICE_VIEWS=$SLICE_VIEWS \
            TOP_FLUSH_NETLIST=$TOP_FINAL/6_final.v TOP_FLUSH_CHAINS=$TOP_FINAL/scan_chains_tree.txt TOP_FLUSH_SLICE_NETLIST=$SLICE_VIEWS/cull_slice.v
        step four_state_gates make four-state-reset-gates FOUR_STATE_TOP_NETLIST=$TOP_FINAL/6_final.v \
            FOUR_STATE_SLICE_NETLIST=$SLICE_FINAL/6_final.v
        step control_clock_gates make control-clock-reset-gates FOUR_STATE_TOP_NETLIST=$TOP_FINAL/6_final.v \
            FOUR_STATE_SLICE_NETLIST=$SLICE_FINAL/6_final.v
        [ -n "$handoff_pid" ] && wait $handoff_pid
        wait $unit_pid
    else
        wait $slice_pid
        for name in unit_signoff unit_cell_list floorplan_check handoff "${view_checks[@]}" unit_scan_flush four_state_gates control_clock_gates flat_timing_SS flat_timing_FF; do
            skip $name "the top did not build"
        done
    fi
else
    for name in slice_signoff slice_cell_list slice_scan_flush unit_build unit_signoff unit_cell_list floorplan_check handoff "${view_checks[@]}" unit_scan_flush four_state_gates control_clock_gates flat_timing_SS flat_timing_FF; do
        skip $name "the slice did not build"
    done
fi
step four_state_rtl make four-state-reset
step control_clock_rtl make control-clock-reset control-clock-reset-selftest

# A step without a status file did not run to its end: it counts as failed.
failed_steps=()
for name in "${names[@]}"; do
    status=missing
    [ -f "$LOG/$name.status" ] && status=$(cat "$LOG/$name.status")
    echo "=== $name: $status"
    [ -f "$LOG/$name.log" ] && tail -n 4 "$LOG/$name.log" | sed 's/^/    /'
    [ "$status" = 0 ] || failed_steps+=("$name")
done
if [ ${#failed_steps[@]} -eq 0 ]; then
    echo "make signoff: every step passed"
else
    echo "make signoff: ${#failed_steps[@]} of ${#names[@]} steps failed: ${failed_steps[*]}"
    exit 1
fi
