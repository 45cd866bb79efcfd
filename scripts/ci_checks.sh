#!/usr/bin/env bash
# Runs the landing checks in order and prints one result line for each.
set -u
cd "$(dirname "$0")/.."

mkdir -p build/ci
passed=0
failed=0

run_step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$SECONDS
    if "$@" >"$log" 2>&1; then
        passed=$((passed + 1))
        echo "ci: $name passed ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        echo "ci: $name FAILED ($((SECONDS - start)) s), last lines of $log:"
        tail -n 40 "$log" | sed 's/^/    /'
    fi
    grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' "$log" | tail -n 1 | sed 's/^/    /'
}

# FUNCTION
run_step top_function make --no-print-directory bench
run_step bank_function make --no-print-directory bench-bank

# BANK THROUGH GLOBAL PLACEMENT
run_step bank_gpl make --no-print-directory bank-gpl
run_step floorplan_check make --no-print-directory bank-check-gpl
run_step floorplan_check_bad_input make --no-print-directory bank-check-bad
run_step flow_checks_bad_inputs make --no-print-directory bank-check-flow

# EARLY SIGN-OFF
run_step bank_early make --no-print-directory early-bank
run_step top_early make --no-print-directory early-top

echo "$passed passed, $failed failed"
test "$failed" -eq 0
