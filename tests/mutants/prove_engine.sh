#!/usr/bin/env bash
set -uo pipefail
name=$1
patch_file=$2
expected=$3
work=$4/$name

rm -rf "$work"
mkdir -p "$work"
tests/mutants/apply.sh tests/mutants/101_engine_proof_terms.patch "$work/gold" || exit 1
tests/mutants/apply.sh "$patch_file" "$work/gate" || exit 1
patch --quiet --fuzz=0 --no-backup-if-mismatch -p1 -d "$work/gate" < tests/mutants/101_engine_proof_terms.patch || exit 1
cp tests/mutants/101_engine_blacklist.txt "$work/blacklist.txt"
cp tests/mutants/101_engine_induction.ys "$work/induction.ys"

(cd "$work" && /usr/bin/time -f "%e s, %M KB" -o induction.time timeout 2400 \
    yosys -q -l induction.log induction.ys > /dev/null 2>&1)
status=$?
grep -h "\$assert\|Base case for\|Induction step\|Reached maximum\|failed" "$work/induction.log" | grep -v "Import proof" | \
    sed -e 's/^ *//' -e "s/^/$name: /"
echo "$name: exit $status, $(tail -1 "$work/induction.time")"

# The failing case counts only where the induction ran and then failed, so that a crash is not
# taken for a difference.
if [ "$expected" = pass ]; then
    [ "$status" -eq 0 ] && grep -q "Induction step proven: SUCCESS" "$work/induction.log" && exit 0
else
    [ "$status" -ne 0 ] && grep -q "Base case for induction length 1 proven" "$work/induction.log" && \
        grep -q "Reached maximum number of time steps\|failed" "$work/induction.log" && exit 0
fi
echo "$name: the check passes only when the proof is $expected"
exit 1
