#!/usr/bin/env bash
# Runs each make target given, keeps going after a failure, and ends with a pass/fail count.
set -u
passed=0
failed=0
failures=""
mkdir -p build/ci
for step in "$@"; do
    start=$(date +%s)
    if make --no-print-directory "$step" > "build/ci/$step.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $step ($(( $(date +%s) - start )) s)"
    else
        failed=$((failed + 1))
        failures="$failures $step"
        echo "FAIL $step ($(( $(date +%s) - start )) s), last lines of build/ci/$step.log:"
        tail -25 "build/ci/$step.log" | sed 's/^/    /'
    fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
