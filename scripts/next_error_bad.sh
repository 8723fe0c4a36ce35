#!/usr/bin/env bash
# The bench's lost-error run (+test=next_job_errors +cfg_period_ns=20) must pass
# on the RTL as it is and fail on a copy whose error crossing is the earlier
# per-job level with a rising-edge detector (tests/next_error_bad/
# level_crossing.patch), both built alike here with Verilator and the
# behavioural fakeram models of tests/next_error_bad. Exit 0 when both hold,
# 1 when either does not, 2 when the check could not run.
set -uo pipefail
root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
cd "$root"
out="${BUILD:-build}/next-error-bad"
plusargs=(+test=next_job_errors +cfg_period_ns=20 +period_ns=1)

for tool in verilator make patch python3; do
    command -v "$tool" > /dev/null || { echo "next-error-bad: $tool not found"; exit 2; }
done

source scripts/bench_copy.sh
rm -rf "$out"
mkdir -p "$out"
bench_files || { echo "next-error-bad: design.json lists no files"; exit 2; }
bench_patched_copy "$out" tests/next_error_bad/level_crossing.patch \
    || { echo "next-error-bad: the patch does not apply to rtl/sce_cfg.sv"; exit 2; }
grep -q 'error_event = error_synced & ~error_previous' "$out/rtl_bad/sce_cfg.sv" \
    || { echo "next-error-bad: the patched copy has no rising-edge detector"; exit 2; }

bench_build "$out" current sce_tb "${names[@]}" tb/sce_tb.sv & current_pid=$!
bench_build "$out" bad sce_tb "${bad_files[@]}" tb/sce_tb.sv & bad_pid=$!
wait $current_pid || { tail -20 "$out/current.build.log"; echo "next-error-bad: the bench does not build"; exit 2; }
wait $bad_pid || { tail -20 "$out/bad.build.log"; echo "next-error-bad: the bench does not build on the copy"; exit 2; }

timeout 300 "$out/current/bench" "${plusargs[@]}" > "$out/current.log" 2>&1
timeout 300 "$out/bad/bench" "${plusargs[@]}" > "$out/bad.log" 2>&1
grep '^[a-z_]* twice with error' "$out/current.log"

status=0
if grep -qx 'BENCH PASS' "$out/current.log" && ! grep -q 'BENCH FAIL' "$out/current.log"; then
    echo "next-error-bad: the run passes on the RTL as it is"
else
    echo "next-error-bad: the run does not pass on the RTL as it is, see $out/current.log"
    status=1
fi
lost=$(grep -c 'second job error bits is 0x00000000' "$out/bad.log")
if grep -q 'BENCH FAIL' "$out/bad.log" && [ "$lost" -gt 0 ]; then
    echo "next-error-bad: the run fails on the earlier crossing as expected ($lost second jobs without their error)"
    grep '^[a-z_]* twice with error' "$out/bad.log"
else
    echo "next-error-bad: the run does not fail on the earlier crossing by a lost error, see $out/bad.log"
    status=1
fi
exit $status
