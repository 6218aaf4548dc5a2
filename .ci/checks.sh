#!/usr/bin/env bash
# ============================================================================
# checks.sh : the checks that run on every landing
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== $name"
    if "$@" > "$out/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "pass $name"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL $name (last lines of $out/$name.log)"
        tail -15 "$out/$name.log"
    fi
}

# A step that must fail: the floorplan check on a planted bad input
step_fails() {
    local name=$1
    shift
    echo "=== $name"
    if "$@" > "$out/$name.log" 2>&1; then
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL $name: the check passed a bad input"
    else
        passed=$((passed + 1))
        echo "pass $name (the check failed as it must)"
    fi
}

signoff_verdict() {
    local log=$1
    shift
    signoff run "$@" > "$log.full" 2>&1
    local status=$?
    cat "$log.full"
    grep -qE '^SIGNOFF (PASS|PARTIAL|OPEN)' "$log.full" && [ $status -eq 0 ]
}

# Function: specification's bench on the RTL, mutants
step function_cluster signoff_verdict "$out/function_cluster" signoff/macoma_ixe.toml \
    --only lock,design,bench,coverage,mutants --out "$out/signoff/function_cluster"

# The same runs in the simulator, where the RTL's assertions count too. Each
# fault case must make the bench fail: the scatter's clock gate held open,
# its miscounted write port at a thread end, its completion sent before the
# last row is taken, the output queue's write into its empty macro, also
# while a thread end waits for a stalled completion port, and its
# alternation under a backlog, release 1.2's four-beat response buffer, and
# a starting context counted in the reserve and in the threads with data.
step bench_rtl make bench
step bench_rtl_gate_open make bench BENCH_CASE=tests/cases/bench_scatter_gate_open.patch
step bench_rtl_rows_ahead make bench BENCH_CASE=tests/cases/bench_scatter_rows_ahead.patch
step bench_rtl_completion_early make bench BENCH_CASE=tests/cases/bench_completion_early.patch
step bench_rtl_outq_alternate make bench BENCH_CASE=tests/cases/bench_outq_alternate.patch
step bench_rtl_outq_end_write make bench BENCH_CASE=tests/cases/bench_outq_end_write.patch
step bench_rtl_outq_pending_write make bench BENCH_CASE=tests/cases/bench_outq_pending_write.patch
step bench_rtl_response_four make bench BENCH_CASE=tests/cases/bench_response_four.patch
step bench_rtl_start_unreset make bench BENCH_CASE=tests/cases/bench_start_unreset.patch

# One engine's write-rate runs. The response buffer's fault of routing every
# beat through the buffer, a compare that never waits at a thread end to
# refill the windows' reserve, requests served lowest first, a pick without
# macro alternation and plain round robin of the requests must make them
# fail.
step rate_cases make rate_cases
step rate_cases_response_buffered make rate_cases RATE_CASE=tests/cases/bench_response_buffered_five.patch
step rate_cases_refill_off make rate_cases RATE_CASE=tests/cases/rate_refill_off.patch
step rate_cases_request_order make rate_cases RATE_CASE=tests/cases/rate_request_order.patch
step rate_cases_alternation_off make rate_cases RATE_CASE=tests/cases/rate_alternation_off.patch
step rate_cases_urgent_off make rate_cases RATE_CASE=tests/cases/rate_urgent_off.patch
step rate_cases_pending_one make rate_cases RATE_CASE=tests/cases/rate_pending_one.patch
step rate_cases_stream_pass_off make rate_cases RATE_CASE=tests/cases/rate_stream_pass_off.patch

# Engine partition through placement, equivalence, floorplan targets
step engine_place make place
step engine_equivalence make equivalence
step engine_floorplan_check make check_floorplan
step_fails engine_floorplan_check_bad_input env CHECK_CASE=tests/cases/floorplan_faults.tcl make check_floorplan

# Early sign-off of both levels
step early_engine signoff_verdict "$out/early_engine" signoff/ixe_engine.toml \
    --early build/ixe_engine/place/ixe_engine.def --out "$out/signoff/early_engine"
# The cluster reads the partition's timing view, so the engine goes on to it
step engine_handoff make handoff_engine
step cluster_synth make synth_top
step early_cluster signoff_verdict "$out/early_cluster" signoff/macoma_ixe.toml \
    --early build/macoma_ixe/synth/macoma_ixe.v --out "$out/signoff/early_cluster"

echo
for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
