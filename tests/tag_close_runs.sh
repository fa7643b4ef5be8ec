#!/usr/bin/env bash
# Usage: tag_close_runs.sh WORK
set -u
work=$1
rm -rf "$work"
mkdir -p "$work"
files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
passed=0
failed=0

for lanes in 2 1; do
    # BUILD
    dir=$work/lanes_$lanes
    if ! timeout 1200 verilator --binary --timing --timescale 1ns/1ps --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
            --top-module tdoa_tag_close_tb -GLANES=$lanes -Mdir "$dir" -o bench \
            $files sim/models/*.sv tb/tdoa_tag_close_tb.sv > "$dir.build.log" 2>&1; then
        echo "FAIL tag_close LANES=$lanes: build, see $dir.build.log"
        failed=$((failed + 1))
        continue
    fi

    # RUNS
    # The offset delays the first beat of the third occasion. One lane takes twice as long over an
    # occasion, so its offsets are twice as far apart.
    for period in 0.9042 0.8138; do
        for step in 0 1 3 6 9 12; do
            offset=$((step * 500 * (3 - lanes)))
            log=$dir/run_${period}_$offset.log
            timeout 300 "$dir/bench" "+period_ns=$period" "+offset=$offset" > "$log" 2>&1
            latency=$(sed -n 's/^FIGURE latency_cycles \([0-9]*\)$/\1/p' "$log")
            name=$(printf "tag_close LANES=%s %s ns offset %-5s" "$lanes" "$period" "$offset")
            if grep -q "^BENCH PASS" "$log" && ! grep -qE "BENCH FAIL|%Error" "$log"; then
                echo "PASS $name latency ${latency:-none}"
                passed=$((passed + 1))
            else
                echo "FAIL $name latency ${latency:-none}, see $log"
                grep -E "BENCH FAIL|%Error" "$log" | head -5 | sed 's/^/    /'
                failed=$((failed + 1))
            fi
        done
    done
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
