#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=""
mkdir -p build/test

run() {
    local name="$1"
    shift
    local log="build/test/$name.log"
    local start=$SECONDS
    echo "=== $name: $*"
    if "$@" >"$log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
        tail -n 30 "$log"
    fi
}

run model make model
run cases make cases-check
run signoff-function make function
run xcheck make xcheck
run xcheck-bad make xcheck-bad
run next-error-bad make next-error-bad
run core-reset-errors make core-reset-errors
run async-reads make async-reads
run async-reads-bad make async-reads-bad
run flow-ci make flow-ci
run early make early-ci
run floorplan make check-floorplan-ci
run floorplan-bad make check-floorplan-bad

[ -z "$failures" ] || echo "failed:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
