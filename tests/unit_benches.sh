#!/usr/bin/env bash
# Builds each unit bench in Verilator, runs it, and ends with a pass/fail count.
# Usage: unit_benches.sh [WORK], build/unit by default
set -u
out=${1:-build/unit}
mkdir -p "$out"
passed=0
failed=0

run_bench() {
    local name=$1
    local top=$2
    local files=$3
    shift 3
    local dir=$out/$name
    mkdir -p "$dir"
    if ! timeout 900 verilator --binary --timing --timescale 1ns/1ps --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
            --top-module "$top" -Mdir "$dir" -o bench $files > "$dir/build.log" 2>&1; then
        echo "FAIL $name: build, see $dir/build.log"
        failed=$((failed + 1))
        return
    fi
    local run
    for run in "$@"; do
        if timeout 600 "$dir/bench" $run > "$dir/run.log" 2>&1 && grep -q "PASS" "$dir/run.log" && ! grep -qE "FAIL|%Error" "$dir/run.log"; then
            echo "PASS $name $run"
            passed=$((passed + 1))
        else
            echo "FAIL $name $run, last lines:"
            tail -5 "$dir/run.log" | sed 's/^/    /'
            failed=$((failed + 1))
        fi
    done
}

# INGRESS
python3 tests/ingress_vectors.py "$out/ingress_vectors" > /dev/null
run_bench ingress tdoa_ingress_tb \
    "rtl/tdoa_pkg.sv rtl/tdoa_skid_buffer.sv rtl/tdoa_whiten.sv rtl/tdoa_occasion_tracker.sv rtl/tdoa_word_packer.sv rtl/tdoa_ready_gate.sv sim/models/OA21x2_ASAP7_75t_SL.sv sim/models/BUFx2_ASAP7_75t_SL.sv rtl/tdoa_ingress.sv tb/unit/tdoa_ingress_tb.sv" \
    "+vectors=$out/ingress_vectors"

# SCHEDULER, CROSSBAR AND BANKS
run_bench sched tdoa_sched_tb \
    "rtl/tdoa_pkg.sv rtl/tdoa_bank.sv rtl/tdoa_xbar.sv rtl/tdoa_sched.sv rtl/tdoa_sram_128x64.sv rtl/tdoa_clock_gate.sv sim/models/ICGx1_ASAP7_75t_R.sv sim/models/fakeram7_128x64.sv tb/unit/tdoa_sched_tb.sv" \
    "+test=single" "+test=sustained" "+test=window" "+test=stall" "+test=rogue" "+test=reset" "+test=random +seed=1"

# LANE
run_bench lane tdoa_lane_tb \
    "rtl/tdoa_pkg.sv sim/models/fakeregfile_128x64.sv sim/models/fakeregfile_64x64.sv rtl/tdoa_clock_gate.sv sim/models/ICGx1_ASAP7_75t_R.sv rtl/tdoa_regfile_128x64.sv rtl/tdoa_regfile_64x64.sv rtl/tdoa_twiddle_rom.sv rtl/tdoa_butterfly.sv rtl/tdoa_sdf_stage.sv rtl/tdoa_sdf_memory_stage.sv sim/models/AOI22x1_ASAP7_75t_R.sv sim/models/NAND2x1_ASAP7_75t_R.sv rtl/tdoa_w8.sv rtl/tdoa_twiddle.sv rtl/tdoa_cross_power.sv rtl/tdoa_ifft.sv rtl/tdoa_magnitude.sv rtl/tdoa_peak_search.sv rtl/tdoa_lane.sv tb/unit/tdoa_lane_tb.sv" \
    ""

# DELAY-FEEDBACK STAGE
# Release 1.3's gated ways and single line side by side with release 1.2's stage, at delays 64, 32
# and 16 in every run. Seeds 2 and 3 start from random register values.
run_bench sdf_stage tdoa_sdf_stage_tb \
    "rtl/tdoa_butterfly.sv rtl/tdoa_clock_gate.sv sim/models/ICGx1_ASAP7_75t_R.sv sim/models/AOI22x1_ASAP7_75t_R.sv sim/models/NAND2x1_ASAP7_75t_R.sv rtl/tdoa_sdf_stage.sv tests/proofs/tdoa_sdf_stage_1_2.sv tb/unit/tdoa_sdf_stage_tb.sv" \
    "+seed=1" "+seed=2 +verilator+rand+reset+2 +verilator+seed+2" "+seed=3 +verilator+rand+reset+2 +verilator+seed+3"

# SOLVER
run_bench solver tdoa_solver_tb \
    "rtl/tdoa_pkg.sv rtl/tdoa_solver_multiplier.sv rtl/tdoa_solver_divider.sv rtl/tdoa_solver_engine.sv rtl/tdoa_solver.sv rtl/tdoa_sram_64x28.sv sim/models/fakeram7_64x28.sv tb/unit/tdoa_solver_tb.sv" \
    "+vectors=tests/cases/solver_vectors.hex"

# SOLVER MULTIPLIER
run_bench solver_multiplier tdoa_solver_multiplier_tb \
    "rtl/tdoa_solver_multiplier.sv tb/unit/tdoa_solver_multiplier_tb.sv" \
    ""

# SOLVER ON CHAINS
# Every TRP tied to the reference is valid. Delays of pairs that can all be met are held to 4/64 of
# a sample of the exact fit, others to GENERAL_TOLERANCE of a floating-point least-squares fit.
python3 tests/solver_chain_vectors.py "$out/solver_chain_vectors.txt" > /dev/null
run_bench solver_chain tdoa_solver_chain_tb \
    "rtl/tdoa_pkg.sv rtl/tdoa_solver_multiplier.sv rtl/tdoa_solver_divider.sv rtl/tdoa_solver_engine.sv rtl/tdoa_solver.sv rtl/tdoa_sram_64x28.sv sim/models/fakeram7_64x28.sv tb/unit/tdoa_solver_chain_tb.sv" \
    "+vectors=$out/solver_chain_vectors.txt"

# RESULT FIFO
run_bench result_fifo tdoa_result_fifo_tb \
    "tb/unit/tdoa_result_fifo_tb.sv rtl/tdoa_result_fifo.sv rtl/tdoa_sync.sv rtl/tdoa_reset_sync.sv rtl/tdoa_reset_dist.sv" \
    "+seed=1" "+seed=2"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
