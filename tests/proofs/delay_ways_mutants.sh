#!/usr/bin/env bash
set -uo pipefail
both=0
if [ "${1:-}" = --both ]; then
    both=1
    shift
fi
out=$1
shift
mkdir -p "$out"
status=0

# Mutants that both benches miss, each proved equal to the stage by the delay-way proof.
equivalent="ways_01_reset_way1 ways_03_rotate_down"

# Both benches are built from their lists in the unit bench script, with the mutated stage
# in place of the original.
bench_files() {
    sed -n "/^run_bench $1 /{n;p}" tests/unit_benches.sh | tr -d '"\\' | sed "s|rtl/tdoa_sdf_stage.sv|$2|"
}

build_and_run() {
    local dir=$1
    local top=$2
    local files=$3
    shift 3
    mkdir -p "$dir"
    if ! timeout 900 verilator --binary --timing --timescale 1ns/1ps --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
            --top-module "$top" -Mdir "$dir" -o bench $files > "$dir/build.log" 2>&1; then
        echo "build failed"
        return
    fi
    local run
    for run in "$@"; do
        if ! timeout 600 "$dir/bench" $run > "$dir/run.log" 2>&1 || ! grep -q "PASS" "$dir/run.log" || grep -qE "FAIL|%Error" "$dir/run.log"; then
            echo "caught ($run): $(grep -m1 -E "FAIL|%Error" "$dir/run.log" | cut -c1-90)"
            return
        fi
    done
    echo "passes"
}

patches=("$@")
[ ${#patches[@]} -eq 0 ] && patches=(tests/mutants/ways_*.patch)

for patch_file in "${patches[@]}"; do
    name=$(basename "$patch_file" .patch)
    work=$out/$name
    rm -rf "$work"
    tests/mutants/apply.sh "$patch_file" "$work/copy" || { echo "$name: patch failed"; status=1; continue; }
    stage=$work/copy/rtl/tdoa_sdf_stage.sv

    stage_result=$(build_and_run "$work/stage" tdoa_sdf_stage_tb "$(bench_files sdf_stage "$stage")" "+seed=1" "+seed=2 +verilator+rand+reset+2 +verilator+seed+2" "+seed=3 +verilator+rand+reset+2 +verilator+seed+3")
    # The lane bench adds nothing to a mutant that the stage bench catches, so it runs on those only
    # with --both.
    if [ "$stage_result" = passes ] || [ "$both" -eq 1 ]; then
        lane_result=$(build_and_run "$work/lane" tdoa_lane_tb "$(bench_files lane "$stage")" "")
    else
        lane_result="not run"
    fi
    echo "$name: stage bench $stage_result; lane bench $lane_result"

    survived=0
    [ "$stage_result" = passes ] && [ "$lane_result" = passes ] && survived=1
    listed=0
    case " $equivalent " in *" $name "*) listed=1 ;; esac
    if [ "$survived" -ne "$listed" ]; then
        echo "$name: expected $([ "$listed" -eq 1 ] && echo "to survive, as a proved equivalent" || echo "to be caught")"
        status=1
    fi
done
exit $status
