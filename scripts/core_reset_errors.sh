#!/usr/bin/env bash
# The bench's core_reset_after_errors run, with the core-reset flag brought to
# the control logic at the third cfg_clk edge after the pin's fall by the
# harness tests/core_reset_errors/sce_flag_hold_tb.sv, at cfg_clk 10, 4.002
# and 20 ns. It must pass on the RTL as it is and fail, by error bits that a
# core reset set, on a copy whose error synchronizers and previous value are
# cleared only through the flag's synchronizer (tests/core_reset_errors/
# flag_unseen.patch). Both are built alike with Verilator and the behavioural
# fakeram models of tests/next_error_bad. The same run at the second edge is
# part of the bench's core_reset runs in sign-off. Exit 0 when both hold, 1 when
# either does not, 2 when the check could not run.
set -uo pipefail
root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
cd "$root"
out="${BUILD:-build}/core-reset-errors"
harness=tests/core_reset_errors/sce_flag_hold_tb.sv
periods=(10 4.002 20)

for tool in verilator make patch python3; do
    command -v "$tool" > /dev/null || { echo "core-reset-errors: $tool not found"; exit 2; }
done

source scripts/bench_copy.sh
rm -rf "$out"
mkdir -p "$out"
bench_files || { echo "core-reset-errors: design.json lists no files"; exit 2; }
bench_patched_copy "$out" tests/core_reset_errors/flag_unseen.patch \
    || { echo "core-reset-errors: the patch does not apply to rtl/sce_cfg.sv"; exit 2; }
grep -q 'clear_n (core_rst_n_flag)' "$out/rtl_bad/sce_cfg.sv" \
    && { echo "core-reset-errors: the patched copy still clears the error synchronizers by the flag"; exit 2; }

bench_build "$out" current sce_flag_hold_tb "${names[@]}" tb/sce_tb.sv "$harness" & current_pid=$!
bench_build "$out" bad sce_flag_hold_tb "${bad_files[@]}" tb/sce_tb.sv "$harness" & bad_pid=$!
wait $current_pid || { tail -20 "$out/current.build.log"; echo "core-reset-errors: the bench does not build"; exit 2; }
wait $bad_pid || { tail -20 "$out/bad.build.log"; echo "core-reset-errors: the bench does not build on the copy"; exit 2; }

status=0
for period in "${periods[@]}"; do
    for name in current bad; do
        log="$out/$name.$period.log"
        timeout 300 "$out/$name/bench" +test=core_reset_after_errors "+cfg_period_ns=$period" +period_ns=1 > "$log" 2>&1
        holds=$(grep -c '^flag hold ' "$log")
        if [ "$holds" -lt 3 ]; then
            echo "core-reset-errors: $name at $period ns: the harness held the flag $holds times, 3 expected; see $log"
            status=2
            continue
        fi
        passed=0
        grep -qx 'BENCH PASS' "$log" && ! grep -q 'BENCH FAIL' "$log" && passed=1
        set_bits=$(grep -c 'error bits set by a core reset\|error bits after a core reset' "$log")
        if [ "$name" = current ]; then
            if [ $passed -eq 1 ]; then
                echo "core-reset-errors: passes on the RTL as it is at cfg_clk $period ns (flag at the third edge)"
            else
                echo "core-reset-errors: does not pass on the RTL as it is at cfg_clk $period ns, see $log"
                [ $status -eq 2 ] || status=1
            fi
        else
            if [ $passed -eq 0 ] && [ "$set_bits" -gt 0 ]; then
                echo "core-reset-errors: fails on the copy as expected at cfg_clk $period ns ($set_bits reads with error bits that the reset set)"
            else
                echo "core-reset-errors: does not fail on the copy by error bits that a reset set at cfg_clk $period ns, see $log"
                [ $status -eq 2 ] || status=1
            fi
        fi
        grep '^core reset .* after cleared errors' "$log"
    done
done
exit $status
