#!/usr/bin/env bash
# Runs the top-level bench at both core_clk grades: every run of design.json at 0.8138 ns, and the
# double close with a re-solve (tests/cases/double_close_resolve) at 0.9042 ns and 0.8138 ns in place
# of the locked double_close case. Usage: latency_runs.sh WORK [SED_FILE_FOR_THE_SOLVER_ENGINE]
set -u
work=$1
engine_sed=${2:-}
rm -rf "$work"
mkdir -p "$work/root/tests/cases" "$work/root/rtl"
work=$(realpath "$work")
root=$(pwd)

# RTL COPY
cp rtl/*.sv "$work/root/rtl/"
if [ -n "$engine_sed" ]; then
    sed -f "$engine_sed" rtl/tdoa_solver_engine.sv > "$work/root/rtl/tdoa_solver_engine.sv"
    if cmp -s rtl/tdoa_solver_engine.sv "$work/root/rtl/tdoa_solver_engine.sv"; then
        echo "LATENCY FAIL: $engine_sed changes nothing"
        exit 1
    fi
fi

# CASES
# The locked bench reads tests/cases/double_close.*, so a root of its own holds the re-solve case
# under that name.
for file in tests/cases/*.beats tests/cases/*.packets; do
    ln -s "$root/$file" "$work/root/tests/cases/"
done
mkdir -p "$work/resolve/tests/cases"
for file in tests/cases/*.beats tests/cases/*.packets; do
    ln -s "$root/$file" "$work/resolve/tests/cases/"
done
rm "$work/resolve/tests/cases/double_close.beats" "$work/resolve/tests/cases/double_close.packets"
ln -s "$root/tests/cases/double_close_resolve.beats" "$work/resolve/tests/cases/double_close.beats"
ln -s "$root/tests/cases/double_close_resolve.packets" "$work/resolve/tests/cases/double_close.packets"

# BUILD
files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
(cd "$work/root" && timeout 1200 verilator --binary --timing --timescale 1ns/1ps --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module tdoa_tb -Mdir obj -o bench $files "$root"/sim/models/*.sv "$root/tb/tdoa_tb.sv" > build.log 2>&1) || {
    echo "LATENCY FAIL: the bench does not build, see $work/root/build.log"
    exit 1
}
bench=$(realpath "$work/root/obj/bench")

# RUNS
failed=0
largest_fast=0
run() {
    local folder=$1 name=$2 period=$3
    shift 3
    local log="$work/${name}_$period.log"
    if ! (cd "$folder" && timeout 600 "$bench" "$@" "+period_ns=$period" > "$log" 2>&1); then
        :
    fi
    local latency
    latency=$(sed -n 's/^FIGURE latency_cycles \([0-9]*\)$/\1/p' "$log" | tail -1)
    if grep -q "^BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log"; then
        printf "%-44s %s ns  PASS  latency %s\n" "$name" "$period" "${latency:-not measured}"
    else
        printf "%-44s %s ns  FAIL  latency %s, see %s\n" "$name" "$period" "${latency:-none}" "$log"
        failed=$((failed + 1))
    fi
    last_latency=${latency:-0}
}

while IFS= read -r plusargs; do
    name=$(echo "$plusargs" | sed 's/^+test=//; s/ .*//')
    run "$work/root" "$name" 0.8138 $plusargs
    [ "$last_latency" -gt "$largest_fast" ] && largest_fast=$last_latency
done < <(python3 -c "import json; print('\n'.join(json.load(open('design.json'))['bench']['plusargs']))")
run "$work/resolve" double_close_resolve 0.9042 +test=double_close
run "$work/resolve" double_close_resolve 0.8138 +test=double_close

echo "largest latency of the design.json runs at 0.8138 ns: $largest_fast cycles"
if [ "$failed" -gt 0 ]; then
    echo "LATENCY FAIL: $failed runs failed"
    exit 1
fi
echo "LATENCY PASS"
