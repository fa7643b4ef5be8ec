#!/usr/bin/env bash
set -uo pipefail
name=$1
patch_file=$2
expected=$3
work=$4/$name

rm -rf "$work"
mkdir -p "$work"
if [ "$patch_file" = none ]; then
    cp rtl/tdoa_sdf_stage.sv "$work/"
else
    tests/mutants/apply.sh "$patch_file" "$work/copy" || exit 1
    cp "$work/copy/rtl/tdoa_sdf_stage.sv" "$work/"
fi
cp tests/proofs/delay_ways.sby tests/proofs/tdoa_formal_clock.v tests/proofs/tdoa_sdf_stage_1_2.sv \
    tests/proofs/tdoa_sdf_stage_proof.sv tests/proofs/tdoa_phase_recovery_proof.sv rtl/tdoa_butterfly.sv rtl/tdoa_clock_gate.sv \
    sim/models/AOI22x1_ASAP7_75t_R.sv sim/models/NAND2x1_ASAP7_75t_R.sv sim/models/ICGx1_ASAP7_75t_R.sv "$work/"

# PROOF TASKS
# A wrong stage shows in the proofs only as a failed induction, which is no counterexample, so
# the failing case counts only where the bounded run from a reset finds one.
if [ "$expected" = pass ]; then
    tasks="delay64 delay32 delay16 reach16 cover16 recover16"
elif [ "$expected" = pass_short ]; then
    tasks="delay32 delay16 reach16 cover16 recover16"
elif [ "$expected" = no_recovery ]; then
    tasks="recover16"
else
    tasks="delay16 reach16"
fi
(cd "$work" && /usr/bin/time -f "%e s, %M KB" -o proof.time timeout 1800 \
    sby -f -j 4 delay_ways.sby $tasks > proof.log 2>&1)
status=$?
grep -h "DONE\|failed assertion\|reached cover" "$work/proof.log" | sed -e 's/^SBY [0-9:]* //' -e "s/^/$name: /"
echo "$name: exit $status, $(tail -1 "$work/proof.time")"

done_line() {
    grep -q "\[delay_ways_$1\] DONE ($2, rc=$3)" "$work/proof.log"
}

if [ "$expected" = pass ] || [ "$expected" = pass_short ]; then
    ok=1
    for task in $tasks; do
        done_line "$task" PASS 0 || ok=0
    done
    [ "$status" -eq 0 ] && [ "$ok" -eq 1 ] && exit 0
elif [ "$expected" = no_recovery ]; then
    done_line recover16 FAIL 2 && exit 0
else
    done_line reach16 FAIL 2 && ! done_line delay16 PASS 0 && exit 0
fi
echo "$name: the check passes only when the proof is $expected"
exit 1
